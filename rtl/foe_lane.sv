// ============================================================================
// foe_lane.sv
// Correlator lane for one frequency hypothesis
// ============================================================================

module foe_lane
  import foe_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst,

  // Pass setup
  input  logic [23:0] pass_base,
  input  logic        pass_zoom,
  input  logic        pass_active,

  // Broadcast
  input  logic        lead_valid,
  input  logic        lead_first,
  input  logic [23:0] symbol,
  input  logic        symbol_valid,
  input  logic        symbol_first,
  input  logic        symbol_last,
  input  logic        symbol_segment,

  // Result chain
  input  logic        result_shift,
  input  logic [95:0] chain_in,
  output logic [95:0] chain_out,

  // Running sums
  output logic [95:0] running_sums,
  output logic        segment_ahead,
  output logic        segment_done
);

  localparam logic [23:0] COARSE_OFFSET = 24'(INDEX * COARSE_STEP);
  localparam logic [23:0] ZOOM_OFFSET   = 24'(INDEX * ZOOM_STEP);

  logic               active;
  logic        [23:0] frequency;
  logic               phase_load;
  logic        [23:0] phase;
  logic        [23:0] phase_next;

  logic         [1:0] quadrant;
  logic         [7:0] sine_index;
  logic         [7:0] cosine_index;
  logic         [6:0] sine_magnitude;
  logic         [6:0] cosine_magnitude;
  logic signed  [7:0] sine_value;
  logic signed  [7:0] cosine_value;

  logic        [23:0] operand;
  logic signed  [7:0] sine;
  logic signed  [7:0] cosine;
  logic               operand_valid;
  logic               operand_first;
  logic               operand_last;
  logic               operand_segment;

  logic signed  [5:0] x_in_phase;
  logic signed  [5:0] x_quadrature;
  logic signed  [5:0] y_in_phase;
  logic signed  [5:0] y_quadrature;
  logic signed [13:0] x_in_phase_cosine;
  logic signed [13:0] x_in_phase_sine;
  logic signed [13:0] x_quadrature_cosine;
  logic signed [13:0] x_quadrature_sine;
  logic signed [13:0] y_in_phase_cosine;
  logic signed [13:0] y_in_phase_sine;
  logic signed [13:0] y_quadrature_cosine;
  logic signed [13:0] y_quadrature_sine;
  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic               product_segment;

  logic signed [23:0] sum_xr;
  logic signed [23:0] sum_xi;
  logic signed [23:0] sum_yr;
  logic signed [23:0] sum_yi;
  logic signed [23:0] base_xr;
  logic signed [23:0] base_xi;
  logic signed [23:0] base_yr;
  logic signed [23:0] base_yi;
  logic               sum_last;

  // Pass setup
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (lead_valid && lead_first) begin
      active <= pass_active;
    end
  end

  always_ff @(posedge clk) begin
    if (lead_valid && lead_first && pass_active) begin
      frequency <= pass_base + (pass_zoom ? ZOOM_OFFSET : COARSE_OFFSET);
    end
  end

  // Phase accumulator and table address
  // The mirrored address is registered beside the phase to keep the
  // mirroring off the table path.
  assign phase_load = lead_valid && (lead_first ? pass_active : active);
  assign phase_next = lead_first ? 24'd0 : phase + frequency;

  always_ff @(posedge clk) begin
    if (phase_load) begin
      phase      <= phase_next;
      sine_index <= phase_next[22] ? ~phase_next[21:14] : phase_next[21:14];
    end
  end

  // Quarter-wave lookup
  assign quadrant         = phase[23:22];
  assign cosine_index     = ~sine_index;
  assign sine_magnitude   = QUARTER_WAVE[sine_index];
  assign cosine_magnitude = QUARTER_WAVE[cosine_index];
  assign sine_value       = quadrant[1] ? -$signed({1'b0, sine_magnitude}) : $signed({1'b0, sine_magnitude});
  assign cosine_value     = (quadrant[1] ^ quadrant[0]) ? -$signed({1'b0, cosine_magnitude}) : $signed({1'b0, cosine_magnitude});

  // Operand and table registers
  always_ff @(posedge clk) begin
    if (symbol_valid && active) begin
      operand <= symbol;
      sine    <= sine_value;
      cosine  <= cosine_value;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid   <= 1'b0;
      operand_first   <= 1'b0;
      operand_last    <= 1'b0;
      operand_segment <= 1'b0;
    end else begin
      operand_valid   <= symbol_valid && active;
      operand_first   <= symbol_valid && active && symbol_first;
      operand_last    <= symbol_valid && active && symbol_last;
      operand_segment <= symbol_valid && active && symbol_segment;
    end
  end

  // Rotation products
  assign x_in_phase   = operand[5:0];
  assign x_quadrature = operand[11:6];
  assign y_in_phase   = operand[17:12];
  assign y_quadrature = operand[23:18];

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      x_in_phase_cosine   <= x_in_phase * cosine;
      x_in_phase_sine     <= x_in_phase * sine;
      x_quadrature_cosine <= x_quadrature * cosine;
      x_quadrature_sine   <= x_quadrature * sine;
      y_in_phase_cosine   <= y_in_phase * cosine;
      y_in_phase_sine     <= y_in_phase * sine;
      y_quadrature_cosine <= y_quadrature * cosine;
      y_quadrature_sine   <= y_quadrature * sine;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid   <= 1'b0;
      product_first   <= 1'b0;
      product_last    <= 1'b0;
      product_segment <= 1'b0;
    end else begin
      product_valid   <= operand_valid;
      product_first   <= operand_first;
      product_last    <= operand_last;
      product_segment <= operand_segment;
    end
  end

  // Accumulators
  assign base_xr = product_first ? 24'sd0 : sum_xr;
  assign base_xi = product_first ? 24'sd0 : sum_xi;
  assign base_yr = product_first ? 24'sd0 : sum_yr;
  assign base_yi = product_first ? 24'sd0 : sum_yi;

  always_ff @(posedge clk) begin
    if (product_valid) begin
      sum_xr <= base_xr + 24'(x_in_phase_cosine) + 24'(x_quadrature_sine);
      sum_xi <= base_xi + 24'(x_quadrature_cosine) - 24'(x_in_phase_sine);
      sum_yr <= base_yr + 24'(y_in_phase_cosine) + 24'(y_quadrature_sine);
      sum_yi <= base_yi + 24'(y_quadrature_cosine) - 24'(y_in_phase_sine);
    end
  end

  assign running_sums = {sum_yi, sum_yr, sum_xi, sum_xr};

  // Result register and chain
  // The result is taken from the accumulators a cycle after the last symbol,
  // while the next pass's first symbol overwrites them.
  always_ff @(posedge clk) begin
    if (rst) begin
      sum_last     <= 1'b0;
      segment_done <= 1'b0;
    end else begin
      sum_last     <= product_valid && product_last;
      segment_done <= product_segment;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_last) begin
      chain_out <= running_sums;
    end else if (result_shift) begin
      chain_out <= chain_in;
    end
  end

  assign segment_ahead = product_segment;

endmodule
