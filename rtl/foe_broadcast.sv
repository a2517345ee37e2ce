// ============================================================================
// foe_broadcast.sv
// Bank read and symbol broadcast to the lanes
// ============================================================================

module foe_broadcast #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               abort,

  // Pass launch
  input  logic               launch,
  input  logic               launch_bank,
  input  logic               launch_collect,
  input  logic [LANES-1:0]   launch_lanes,
  output logic               pass_ending,
  output logic               reading,
  output logic               busy_next,
  output logic [LANES-1:0]   lane_request,

  // Bank read
  output logic               read_enable,
  output logic               read_bank,
  output logic         [6:0] read_address,
  input  logic       [191:0] read_data,

  // Lane broadcast
  output logic               lead_valid,
  output logic               lead_first,
  output logic        [23:0] symbol,
  output logic               symbol_valid,
  output logic               symbol_first,
  output logic               symbol_last,
  output logic               symbol_segment,
  output logic               result_valid
);

  logic                running;
  logic          [9:0] count;
  logic                bank;
  logic                collect;
  logic                fetch;
  logic        [191:0] word;
  logic                delay_valid;
  logic                delay_collect;
  logic          [9:0] lead_symbol;
  logic                lead_collect;
  logic                symbol_collect;
  logic          [2:0] tail_valid;
  logic          [2:0] tail_last;
  logic          [3:0] drain_count;
  logic                drain_end;
  logic    [LANES-1:0] span_lanes;
  logic    [LANES-1:0] span_lanes_next;
  logic                lane_busy_next;
  logic                in_flight;

  // Read sequence
  always_ff @(posedge clk) begin
    if (rst || abort) begin
      running <= 1'b0;
    end else if (launch) begin
      running <= 1'b1;
    end else if (running && (count == 10'd1023)) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      count   <= '0;
      bank    <= launch_bank;
      collect <= launch_collect;
    end else if (running) begin
      count <= count + 10'd1;
    end
  end

  assign read_enable  = running && (count[2:0] == 3'd0);
  assign read_bank    = bank;
  assign read_address = count[9:3];
  assign reading      = running;
  assign pass_ending  = running && (count == 10'd1022);

  // Read register
  always_ff @(posedge clk) begin
    if (rst || abort) begin
      fetch <= 1'b0;
    end else begin
      fetch <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      word <= read_data;
    end
  end

  // Symbol count, one cycle ahead of the broadcast register
  always_ff @(posedge clk) begin
    if (rst) begin
      delay_valid <= 1'b0;
      lead_valid  <= 1'b0;
      lead_first  <= 1'b0;
    end else begin
      delay_valid <= running;
      lead_valid  <= delay_valid;
      lead_first  <= delay_valid && (!lead_valid || (lead_symbol == 10'd1023));
    end
  end

  always_ff @(posedge clk) begin
    delay_collect <= collect;
    lead_collect  <= delay_collect;
    lead_symbol   <= lead_valid ? lead_symbol + 10'd1 : 10'd0;
  end

  // Broadcast register
  always_ff @(posedge clk) begin
    if (lead_valid) begin
      symbol <= word[24*lead_symbol[2:0] +: 24];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      symbol_valid   <= 1'b0;
      symbol_first   <= 1'b0;
      symbol_last    <= 1'b0;
      symbol_segment <= 1'b0;
      symbol_collect <= 1'b0;
    end else begin
      symbol_valid   <= lead_valid;
      symbol_first   <= lead_valid && lead_first;
      symbol_last    <= lead_valid && (lead_symbol == 10'd1023);
      symbol_segment <= lead_valid && (lead_symbol[5:0] == 6'd63);
      symbol_collect <= lead_collect;
    end
  end

  // Lane pipeline and result drain
  // The lane sums run three cycles behind the broadcast register, and the
  // result registers load one cycle later.
  always_ff @(posedge clk) begin
    if (rst) begin
      tail_valid <= '0;
      tail_last  <= '0;
    end else begin
      tail_valid <= {tail_valid[1:0], symbol_valid};
      tail_last  <= {tail_last[1:0], symbol_last && symbol_collect};
    end
  end

  assign drain_end = (drain_count == 4'(LANES - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
      drain_count  <= '0;
    end else if (tail_last[2]) begin
      result_valid <= 1'b1;
      drain_count  <= '0;
    end else if (result_valid) begin
      result_valid <= !drain_end;
      drain_count  <= drain_count + 4'd1;
    end
  end

  // Lane clock requests
  // A lane set joins the lanes still draining, so a short final pass keeps the
  // previous pass's lanes clocked until its results have left the chain.
  assign in_flight = running || delay_valid || lead_valid || symbol_valid || (|tail_valid) || result_valid;

  assign span_lanes_next = launch ? (in_flight ? (span_lanes | launch_lanes) : launch_lanes) : span_lanes;

  always_ff @(posedge clk) begin
    if (rst) begin
      span_lanes <= '0;
    end else begin
      span_lanes <= span_lanes_next;
    end
  end

  assign lane_busy_next = delay_valid || lead_valid || symbol_valid || tail_valid[0] || tail_valid[1] || tail_last[2] || (result_valid && !drain_end);
  assign lane_request   = lane_busy_next ? span_lanes_next : '0;

  // Own clock request
  assign busy_next = launch || running || fetch || lane_busy_next;

endmodule
