// ============================================================================
// foe_reset_sync_async.sv
// AXI reset synchronizer, asynchronous assertion
// ============================================================================

module foe_reset_sync_async (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic       clear_n;
  logic [1:0] synchronizer;

  assign clear_n = reset_n || test_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      synchronizer <= 2'b00;
    end else begin
      synchronizer <= {synchronizer[0], 1'b1};
    end
  end

  assign reset = !synchronizer[1] && !test_mode;

endmodule
