// ============================================================================
// foe_reset_sync.sv
// Core reset synchronizer with three-cycle stretch
// ============================================================================

module foe_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic [1:0] synchronizer;
  logic [1:0] history;
  logic       reset_stretched;

  // Synchronizer
  always_ff @(posedge clk) begin
    synchronizer <= {synchronizer[0], reset_n};
  end

  // Stretch
  // A low level on the synchronizer for one cycle still holds the output for three,
  // so the AXI domain, at half the rate, always samples it.
  always_ff @(posedge clk) begin
    history <= {history[0], synchronizer[1]};
    reset_stretched <= !(synchronizer[1] && history[0] && history[1]);
  end

  assign reset = reset_stretched && !test_mode;

endmodule
