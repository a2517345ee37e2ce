// ============================================================================
// foe_refine.sv
// Tracking refinement and estimate output register
// ============================================================================

module foe_refine (
  input  logic               clk,
  input  logic               rst,
  input  logic               sample_valid,
  input  logic [3:0]         sample_index,
  input  logic signed [23:0] sample_xr,
  input  logic signed [23:0] sample_xi,
  input  logic signed [23:0] sample_yr,
  input  logic signed [23:0] sample_yi,
  input  logic [23:0]        pass_frequency,
  input  logic [1:0]         gain_shift,
  input  logic [31:0]        track_min,
  input  logic               acq_load,
  input  logic [23:0]        acq_offset,
  input  logic               lock_clear,
  output logic               busy,
  output logic               track_done,
  output logic               track_ok,
  output logic [31:0]        track_magnitude,
  output logic               est_valid,
  output logic               est_lock,
  output logic [23:0]        est_offset
);

  typedef enum logic [3:0] {
    IDLE,
    ROTATE,
    ITERATE,
    UNWRAP,
    COMBINE,
    SLOPE,
    TRIPLE,
    SCALE,
    UPDATE
  } step_t;

  localparam int POLARIZATIONS = 2;

  step_t                    step;
  logic [3:0]               segment;
  logic [3:0]               iteration;
  logic                     first_sample;
  logic                     first_segment;
  logic                     last_segment;

  logic signed [23:0]       sample_real [POLARIZATIONS];
  logic signed [23:0]       sample_imag [POLARIZATIONS];
  logic signed [23:0]       previous_real [POLARIZATIONS];
  logic signed [23:0]       previous_imag [POLARIZATIONS];
  logic signed [23:0]       start_real [POLARIZATIONS];
  logic signed [23:0]       start_imag [POLARIZATIONS];

  logic signed [25:0]       cordic_x [POLARIZATIONS];
  logic signed [25:0]       cordic_y [POLARIZATIONS];
  logic [15:0]              cordic_z [POLARIZATIONS];

  logic [15:0]              last_phase [POLARIZATIONS];
  logic signed [15:0]       phase_step [POLARIZATIONS];
  logic signed [20:0]       unwrapped [POLARIZATIONS];
  logic signed [25:0]       phase_total;
  logic signed [29:0]       phase_integral;
  logic [31:0]              magnitude;

  logic signed [31:0]       slope;
  logic signed [33:0]       slope_triple;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [41:0]       slope_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [23:0]       correction;
  logic signed [23:0]       correction_shifted;
  logic                     magnitude_ok;

  assign first_sample  = sample_index == 4'd0;
  assign first_segment = segment == 4'd0;
  assign last_segment  = segment == 4'd15;

  // Arctangent table
  function automatic logic [15:0] angle(input logic [3:0] index);
    case (index)
      4'd0:    angle = 16'd8192;
      4'd1:    angle = 16'd4836;
      4'd2:    angle = 16'd2555;
      4'd3:    angle = 16'd1297;
      4'd4:    angle = 16'd651;
      4'd5:    angle = 16'd326;
      4'd6:    angle = 16'd163;
      4'd7:    angle = 16'd81;
      4'd8:    angle = 16'd41;
      4'd9:    angle = 16'd20;
      4'd10:   angle = 16'd10;
      4'd11:   angle = 16'd5;
      4'd12:   angle = 16'd3;
      default: angle = 16'd1;
    endcase
  endfunction

  // Step sequence
  always_ff @(posedge clk) begin
    if (rst || lock_clear) begin
      step <= IDLE;
    end else if (sample_valid) begin
      step <= ROTATE;
    end else begin
      case (step)
        ROTATE:  step <= ITERATE;
        ITERATE: step <= (iteration == 4'd14) ? UNWRAP : ITERATE;
        UNWRAP:  step <= COMBINE;
        COMBINE: step <= SLOPE;
        SLOPE:   step <= last_segment ? TRIPLE : IDLE;
        TRIPLE:  step <= SCALE;
        SCALE:   step <= UPDATE;
        default: step <= IDLE;
      endcase
    end
  end

  // Operand isolation
  // The lane's running sums change every cycle of a pass, but are read only in
  // sample cycles. Forcing them to zero elsewhere keeps the segment subtractors
  // still between samples. The kept wires stop synthesis from folding the
  // masks into the sample multiplexer behind the subtractors.
  (* keep *) logic signed [23:0] isolated_xr;
  (* keep *) logic signed [23:0] isolated_xi;
  (* keep *) logic signed [23:0] isolated_yr;
  (* keep *) logic signed [23:0] isolated_yi;

  assign isolated_xr    = sample_xr & {24{sample_valid}};
  assign isolated_xi    = sample_xi & {24{sample_valid}};
  assign isolated_yr    = sample_yr & {24{sample_valid}};
  assign isolated_yi    = sample_yi & {24{sample_valid}};
  assign sample_real[0] = isolated_xr;
  assign sample_imag[0] = isolated_xi;
  assign sample_real[1] = isolated_yr;
  assign sample_imag[1] = isolated_yi;

  // Segment differences
  always_comb begin
    for (int p = 0; p < POLARIZATIONS; p++) begin
      start_real[p] = first_sample ? 24'sd0 : previous_real[p];
      start_imag[p] = first_sample ? 24'sd0 : previous_imag[p];
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      segment <= sample_index;
      previous_real[0] <= sample_real[0];
      previous_imag[0] <= sample_imag[0];
      previous_real[1] <= sample_real[1];
      previous_imag[1] <= sample_imag[1];
    end
  end

  // Vectoring CORDIC, one iteration a cycle
  always_ff @(posedge clk) begin
    if (sample_valid) begin
      cordic_x[0] <= 26'(sample_real[0]) - 26'(start_real[0]);
      cordic_y[0] <= 26'(sample_imag[0]) - 26'(start_imag[0]);
      cordic_x[1] <= 26'(sample_real[1]) - 26'(start_real[1]);
      cordic_y[1] <= 26'(sample_imag[1]) - 26'(start_imag[1]);
    end else begin
      for (int p = 0; p < POLARIZATIONS; p++) begin
        if (step == ROTATE) begin
          if (cordic_x[p] < 0) begin
            cordic_x[p] <= -cordic_x[p];
            cordic_y[p] <= -cordic_y[p];
          end
        end else if (step == ITERATE) begin
          if (cordic_y[p] >= 0) begin
            cordic_x[p] <= cordic_x[p] + (cordic_y[p] >>> iteration);
            cordic_y[p] <= cordic_y[p] - (cordic_x[p] >>> iteration);
          end else begin
            cordic_x[p] <= cordic_x[p] - (cordic_y[p] >>> iteration);
            cordic_y[p] <= cordic_y[p] + (cordic_x[p] >>> iteration);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < POLARIZATIONS; p++) begin
      if (step == ROTATE) begin
        cordic_z[p] <= (cordic_x[p] < 0) ? 16'h8000 : 16'h0000;
      end else if (step == ITERATE) begin
        if (cordic_y[p] >= 0) begin
          cordic_z[p] <= cordic_z[p] + angle(iteration);
        end else begin
          cordic_z[p] <= cordic_z[p] - angle(iteration);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step == ITERATE) begin
      iteration <= iteration + 4'd1;
    end else begin
      iteration <= 4'd0;
    end
  end

  // Unwrap and magnitude
  always_comb begin
    for (int p = 0; p < POLARIZATIONS; p++) begin
      phase_step[p] = cordic_z[p] - (first_segment ? 16'd0 : last_phase[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (step == UNWRAP) begin
      for (int p = 0; p < POLARIZATIONS; p++) begin
        last_phase[p] <= cordic_z[p];
        unwrapped[p] <= (first_segment ? 21'sd0 : unwrapped[p]) + 21'(phase_step[p]);
      end
      magnitude <= (first_segment ? 32'd0 : magnitude) + 32'(cordic_x[0]) + 32'(cordic_x[1]);
    end
  end

  // Slope sum
  // The weights 2m - 15 come from two running sums, N = 15 S15 - 2 (S0 + ... + S14),
  // where Sm sums the unwrapped phases of segments 0 to m, to avoid a multiplier.
  always_ff @(posedge clk) begin
    if (step == COMBINE) begin
      phase_total <= (first_segment ? 26'sd0 : phase_total) + 26'(unwrapped[0]) + 26'(unwrapped[1]);
    end
    if (step == SLOPE) begin
      phase_integral <= (first_segment ? 30'sd0 : phase_integral) + 30'(phase_total);
      slope <= (32'(phase_total) <<< 4) - 32'(phase_total) - (32'(phase_integral) <<< 1);
    end
  end

  // Correction scaling
  // The product N * 3084 / 2^20 is built as N * 3 * 257 / 2^18 in two adder stages, to avoid a multiplier.
  always_ff @(posedge clk) begin
    if (step == TRIPLE) begin
      slope_triple <= 34'(slope) + (34'(slope) <<< 1);
    end
    if (step == SCALE) begin
      correction <= slope_product[41:18];
    end
  end

  assign slope_product      = 42'(slope_triple) + (42'(slope_triple) <<< 8);
  assign correction_shifted = correction >>> gain_shift;
  assign magnitude_ok       = magnitude >= track_min;

  // Tracking result
  always_ff @(posedge clk) begin
    if (rst) begin
      track_done <= 1'b0;
      track_ok <= 1'b0;
      track_magnitude <= 32'd0;
    end else begin
      track_done <= step == UPDATE && !lock_clear;
      if (step == UPDATE && !lock_clear) begin
        track_ok <= magnitude_ok;
        track_magnitude <= magnitude;
      end
    end
  end

  // Estimate output register
  always_ff @(posedge clk) begin
    if (rst) begin
      est_valid <= 1'b0;
      est_lock <= 1'b0;
      est_offset <= 24'd0;
    end else begin
      est_valid <= 1'b0;
      if (lock_clear) begin
        est_lock <= 1'b0;
      end else if (acq_load) begin
        est_valid <= 1'b1;
        est_lock <= 1'b1;
        est_offset <= acq_offset;
      end else if (step == UPDATE) begin
        if (magnitude_ok) begin
          est_valid <= 1'b1;
          est_offset <= pass_frequency + correction_shifted;
        end else begin
          est_lock <= 1'b0;
        end
      end
    end
  end

  // Clock request for the root gate
  assign busy = step != IDLE || sample_valid || acq_load || lock_clear || est_valid || track_done;

endmodule
