// ============================================================================
// foe_metric.sv
// Metrics, peak and sidelobe search, lock decision
// ============================================================================

module foe_metric (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        abort,

  // Configuration
  input  logic  [3:0] shift,
  input  logic  [7:0] window,
  input  logic  [7:0] ratio,
  input  logic [31:0] min_metric,

  // Sequencer
  input  logic        acquire_start,
  input  logic        zoom_start,
  output logic        peak_ready,
  output logic        decision_ready,
  output logic        locked,
  output logic  [7:0] peak_coarse,
  output logic  [3:0] peak_zoom,

  // Result chain
  input  logic        result_valid,
  input  logic [95:0] result,

  // Metric window
  input  logic        window_access,
  input  logic  [7:0] window_word,
  output logic [63:0] store_read_data,

  // Status
  output logic  [7:0] status_peak_coarse,
  output logic  [3:0] status_peak_zoom,
  output logic [31:0] status_peak_metric,
  output logic [31:0] status_sidelobe_metric
);

  logic               clear;
  logic         [3:0] shift_setting;
  logic               zoom;
  logic         [8:0] hypothesis;
  logic               candidate;

  logic               input_valid;
  logic         [7:0] input_index;
  logic        [95:0] input_sums;

  logic               shifted_valid;
  logic         [7:0] shifted_index;
  logic        [23:0] shifted [4];
  logic               round_up [4];

  logic               requantized_valid;
  logic         [7:0] requantized_index;
  logic signed [15:0] requantized [4];

  logic               square_valid;
  logic         [7:0] square_index;
  logic        [14:0] high_square [4];
  logic signed [15:0] cross_product [4];
  logic        [15:0] low_square [4];

  logic        [32:0] total;
  logic               metric_valid;
  logic         [7:0] metric_index;
  logic        [31:0] metric_value;

  logic        [31:0] coarse_best;
  logic        [31:0] zoom_best;
  logic               zoom_ready;
  logic        [31:0] pair;
  logic               store_write;
  logic         [7:0] store_write_word;

  logic               readback_active;
  logic         [6:0] readback_word;
  logic               readback_fetch;
  logic         [6:0] readback_fetch_word;
  logic               readback_fetch_last;
  logic               readback_loaded;
  logic               readback_loaded_last;
  logic        [63:0] readback_data;
  logic         [1:0] readback_eligible;
  logic               candidate_valid;
  logic               candidate_last;
  logic        [31:0] candidate_lower;
  logic        [31:0] candidate_upper;
  logic        [31:0] sidelobe_candidate;
  logic        [31:0] sidelobe;
  logic               sidelobe_ready;

  logic               decision_pending;
  logic               decision_scaled;
  logic        [35:0] ratio_low_product;
  logic        [35:0] ratio_high_product;
  logic        [39:0] ratio_product;
  logic               floor_met;

  logic               store_enable;
  logic         [7:0] store_address;

  assign clear = rst || abort || acquire_start;

  // Settings
  always_ff @(posedge gated_clk) begin
    shift_setting <= shift;
  end

  // Hypothesis count
  always_ff @(posedge gated_clk) begin
    if (clear) begin
      zoom       <= 1'b0;
      hypothesis <= '0;
    end else if (zoom_start) begin
      zoom       <= 1'b1;
      hypothesis <= '0;
    end else if (result_valid) begin
      hypothesis <= hypothesis + 9'd1;
    end
  end

  // Lanes beyond the sweep are counted but never searched or written.
  assign candidate = zoom ? (hypothesis < 9'd16) : (hypothesis < 9'd256);

  // Input register
  always_ff @(posedge gated_clk) begin
    if (clear) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= result_valid && candidate;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (result_valid && candidate) begin
      input_index <= hypothesis[7:0];
      input_sums  <= result;
    end
  end

  // Requantize, shift and rounding bit
  always_ff @(posedge gated_clk) begin
    if (clear) begin
      shifted_valid <= 1'b0;
    end else begin
      shifted_valid <= input_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (input_valid) begin
      shifted_index <= input_index;
      for (int c = 0; c < 4; c++) begin
        shifted[c]  <= 24'($signed(input_sums[24*c +: 24]) >>> shift_setting);
        round_up[c] <= rounding(input_sums[24*c +: 24], shift_setting);
      end
    end
  end

  // Requantize, round and saturate
  always_ff @(posedge gated_clk) begin
    if (clear) begin
      requantized_valid <= 1'b0;
    end else begin
      requantized_valid <= shifted_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (shifted_valid) begin
      requantized_index <= shifted_index;
      for (int c = 0; c < 4; c++) begin
        requantized[c] <= saturate(shifted[c] + 24'(round_up[c]));
      end
    end
  end

  // Squares
  // Each square is built from the halves of its value, v = 256 a + b, as
  // 65536 a^2 + 512 a b + b^2, and the sum of the four squares adds those rows.
  always_ff @(posedge gated_clk) begin
    if (clear) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= requantized_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (requantized_valid) begin
      square_index <= requantized_index;
      for (int c = 0; c < 4; c++) begin
        high_square[c]   <= $signed(requantized[c][15:8]) * $signed(requantized[c][15:8]);
        cross_product[c] <= $signed(requantized[c][15:8]) * $signed({1'b0, requantized[c][7:0]});
        low_square[c]    <= requantized[c][7:0] * requantized[c][7:0];
      end
    end
  end

  // Saturating sum
  always_comb begin
    total = '0;
    for (int c = 0; c < 4; c++) begin
      total = total + {2'b00, high_square[c], 16'd0} + {{8{cross_product[c][15]}}, cross_product[c], 9'd0} + 33'(low_square[c]);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (clear) begin
      metric_valid <= 1'b0;
    end else begin
      metric_valid <= square_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (square_valid) begin
      metric_index <= square_index;
      metric_value <= total[32] ? 32'hFFFF_FFFF : total[31:0];
    end
  end

  // Peak search
  // Hypotheses arrive in ascending order, so a strict compare leaves ties at the lower index.
  always_ff @(posedge gated_clk) begin
    if (clear) begin
      coarse_best <= '0;
      peak_coarse <= '0;
      peak_ready  <= 1'b0;
    end else if (metric_valid && !zoom) begin
      if (metric_value > coarse_best) begin
        coarse_best <= metric_value;
        peak_coarse <= metric_index;
      end
      if (metric_index == 8'd255) begin
        peak_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (clear) begin
      zoom_best  <= '0;
      peak_zoom  <= '0;
      zoom_ready <= 1'b0;
    end else if (metric_valid && zoom) begin
      if (metric_value > zoom_best) begin
        zoom_best <= metric_value;
        peak_zoom <= metric_index[3:0];
      end
      if (metric_index == 8'd15) begin
        zoom_ready <= 1'b1;
      end
    end
  end

  // Pair packing
  // An even hypothesis waits here for its odd partner, across a pass if need be,
  // because the store has no write mask.
  always_ff @(posedge gated_clk) begin
    if (metric_valid && !metric_index[0]) begin
      pair <= metric_value;
    end
  end

  assign store_write      = metric_valid && metric_index[0];
  assign store_write_word = zoom ? {5'b10000, metric_index[3:1]} : {1'b0, metric_index[7:1]};

  // Sidelobe read-back
  always_ff @(posedge gated_clk) begin
    if (clear) begin
      readback_active <= 1'b0;
      readback_word   <= '0;
    end else if (metric_valid && !zoom && (metric_index == 8'd255)) begin
      readback_active <= 1'b1;
      readback_word   <= '0;
    end else if (readback_active) begin
      readback_active <= (readback_word != 7'd127);
      readback_word   <= readback_word + 7'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (clear) begin
      readback_fetch       <= 1'b0;
      readback_fetch_last  <= 1'b0;
      readback_loaded      <= 1'b0;
      readback_loaded_last <= 1'b0;
      candidate_valid      <= 1'b0;
      candidate_last       <= 1'b0;
    end else begin
      readback_fetch       <= readback_active;
      readback_fetch_last  <= readback_active && (readback_word == 7'd127);
      readback_loaded      <= readback_fetch;
      readback_loaded_last <= readback_fetch_last;
      candidate_valid      <= readback_loaded;
      candidate_last       <= readback_loaded_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    readback_fetch_word <= readback_word;
  end

  always_ff @(posedge gated_clk) begin
    if (readback_fetch) begin
      readback_data        <= store_read_data;
      readback_eligible[0] <= outside_window({readback_fetch_word, 1'b0}, peak_coarse, window);
      readback_eligible[1] <= outside_window({readback_fetch_word, 1'b1}, peak_coarse, window);
    end
  end

  assign candidate_lower = readback_eligible[0] ? readback_data[31:0] : 32'd0;
  assign candidate_upper = readback_eligible[1] ? readback_data[63:32] : 32'd0;

  always_ff @(posedge gated_clk) begin
    if (readback_loaded) begin
      sidelobe_candidate <= (candidate_upper > candidate_lower) ? candidate_upper : candidate_lower;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (clear) begin
      sidelobe       <= '0;
      sidelobe_ready <= 1'b0;
    end else if (candidate_valid) begin
      if (sidelobe_candidate > sidelobe) begin
        sidelobe <= sidelobe_candidate;
      end
      if (candidate_last) begin
        sidelobe_ready <= 1'b1;
      end
    end
  end

  // Lock decision
  always_ff @(posedge gated_clk) begin
    if (clear) begin
      decision_pending <= 1'b0;
      decision_scaled  <= 1'b0;
      decision_ready   <= 1'b0;
      locked           <= 1'b0;
    end else begin
      decision_pending <= zoom_ready && sidelobe_ready;
      decision_scaled  <= decision_pending;
      decision_ready   <= decision_scaled;
      if (decision_scaled && !decision_ready) begin
        locked <= ({4'd0, coarse_best, 4'd0} >= ratio_product) && floor_met;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (zoom_ready && sidelobe_ready && !decision_pending) begin
      ratio_low_product  <= 36'(ratio[3:0]) * 36'(sidelobe);
      ratio_high_product <= 36'(ratio[7:4]) * 36'(sidelobe);
      floor_met          <= (coarse_best >= min_metric);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (decision_pending && !decision_scaled) begin
      ratio_product <= {ratio_high_product, 4'd0} + 40'(ratio_low_product);
    end
  end

  // Results of the last acquisition
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      status_peak_coarse     <= '0;
      status_peak_zoom       <= '0;
      status_peak_metric     <= '0;
      status_sidelobe_metric <= '0;
    end else if (decision_scaled && !decision_ready) begin
      status_peak_coarse     <= peak_coarse;
      status_peak_zoom       <= peak_zoom;
      status_peak_metric     <= coarse_best;
      status_sidelobe_metric <= sidelobe;
    end
  end

  // Metric store
  assign store_enable  = store_write || readback_active || window_access;
  assign store_address = store_write ? store_write_word : (readback_active ? {1'b0, readback_word} : window_word);

  foe_sram_256x64 u_store (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (store_enable),
    .write       (store_write),
    .address     (store_address),
    .write_data  ({metric_value, pair}),
    .read_data   (store_read_data)
  );

  // Zoom results come a whole pass after the read-back has finished.
  always_ff @(posedge gated_clk) begin
    if (!rst) begin
      assert (!(store_write && readback_active));
    end
  end

  // Requantize helpers
  // Half away from zero: a negative value exactly on the half rounds down in magnitude.
  function automatic logic rounding(input logic [23:0] value, input logic [3:0] amount);
    logic [23:0] half;
    logic [23:0] below;
    half     = (amount == 4'd0) ? 24'd0 : (24'd1 << (amount - 4'd1));
    below    = half - 24'd1;
    rounding = ((value & half) != 24'd0) && (!value[23] || ((value & below) != 24'd0));
  endfunction

  function automatic logic signed [15:0] saturate(input logic [23:0] value);
    if (!value[23] && (value[22:15] != 8'h00)) begin
      saturate = 16'sh7FFF;
    end else if (value[23] && (value[22:15] != 8'hFF)) begin
      saturate = 16'sh8000;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  function automatic logic outside_window(input logic [7:0] index, input logic [7:0] peak, input logic [7:0] width);
    logic [7:0] distance;
    distance = (index >= peak) ? index - peak : peak - index;
    outside_window = distance > width;
  endfunction

endmodule
