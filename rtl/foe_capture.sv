// ============================================================================
// foe_capture.sv
// Symbol port, block framing, strip and bank write
// ============================================================================

module foe_capture (
  input  logic         clk,
  input  logic         gated_clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         enable,
  input  logic         replica_sequence,

  // Symbol port
  input  logic         sym_valid,
  input  logic         sym_start,
  input  logic [191:0] sym_data,
  output logic         clock_enable,

  // Block framing
  input  logic         write_bank,
  output logic         block_start,
  output logic         block_complete,
  output logic         complete_bank,
  output logic         capture_error,

  // Bank read
  input  logic         read_enable,
  input  logic         read_bank,
  input  logic   [6:0] read_address,
  output logic [191:0] read_data,

  // Replica window
  input  logic         window_access,
  input  logic         window_write,
  input  logic   [7:0] window_address,
  input  logic  [31:0] window_write_data,
  output logic  [31:0] replica_read_data
);

  logic         port_valid;
  logic         port_start;
  logic [191:0] port_data;

  logic         in_block;
  logic   [6:0] next_beat;
  logic         block_bank;
  logic         block_sequence;
  logic         accept;
  logic   [6:0] beat;
  logic         beat_sequence;

  logic  [31:0] first_word_0;
  logic  [31:0] first_word_1;
  logic         first_word_0_write;
  logic         first_word_1_write;
  logic         first_word_0_clk;
  logic         first_word_1_clk;
  logic  [31:0] replica_word;
  logic         replica_read;
  logic         replica_enable;
  logic   [7:0] replica_address;

  logic [191:0] stripped;
  logic [191:0] stripped_next;

  logic         write_pending;
  logic         write_last;
  logic         write_to_bank;
  logic   [6:0] write_address;
  logic         bank_a_write;
  logic         bank_b_write;
  logic         bank_a_enable;
  logic         bank_b_enable;
  logic   [6:0] bank_a_address;
  logic   [6:0] bank_b_address;
  logic [191:0] bank_a_data;
  logic [191:0] bank_b_data;

  // Port register
  // Valid and start are never gated, so the first beat after a gap is seen.
  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid   <= 1'b0;
      port_start   <= 1'b0;
      clock_enable <= 1'b1;
    end else begin
      port_valid   <= sym_valid;
      port_start   <= sym_start;
      clock_enable <= sym_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sym_valid) begin
      port_data <= sym_data;
    end
  end

  // Block framing
  assign block_start   = port_valid && enable && port_start;
  assign capture_error = block_start && in_block;
  assign accept        = port_valid && enable && (port_start || in_block);
  assign beat          = port_start ? 7'd0 : next_beat;
  assign beat_sequence = port_start ? replica_sequence : block_sequence;

  always_ff @(posedge clk) begin
    if (rst || !enable) begin
      in_block <= 1'b0;
    end else if (accept) begin
      in_block <= (beat != 7'd127);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      next_beat <= beat + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (block_start) begin
      block_bank     <= write_bank;
      block_sequence <= replica_sequence;
    end
  end

  // Replica read-ahead
  // Window writes to word 0 of each sequence are copied into a register, so a
  // block start never waits for the replica SRAM. Every accepted beat reads the
  // word of the next beat ahead.
  // The copies are written only by the window, so each sits behind a leaf gate
  // of its own and takes no clock power between writes.
  assign first_word_0_write = window_access && window_write && (window_address == 8'h00);
  assign first_word_1_write = window_access && window_write && (window_address == 8'h80);

  foe_clock_gate u_first_word_0_gate (
    .clk         (clk),
    .enable      (first_word_0_write),
    .test_enable (test_enable),
    .gated_clk   (first_word_0_clk)
  );

  foe_clock_gate u_first_word_1_gate (
    .clk         (clk),
    .enable      (first_word_1_write),
    .test_enable (test_enable),
    .gated_clk   (first_word_1_clk)
  );

  always_ff @(posedge first_word_0_clk) begin
    first_word_0 <= window_write_data;
  end

  always_ff @(posedge first_word_1_clk) begin
    first_word_1 <= window_write_data;
  end

  assign replica_word    = port_start ? (replica_sequence ? first_word_1 : first_word_0) : replica_read_data;
  assign replica_read    = accept && (beat != 7'd127);
  assign replica_enable  = replica_read || window_access;
  assign replica_address = window_access ? window_address : {beat_sequence, beat + 7'd1};

  foe_sram_256x32 u_replica (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (replica_enable),
    .write       (window_access && window_write),
    .address     (replica_address),
    .write_data  (window_write_data),
    .read_data   (replica_read_data)
  );

  // Strip
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      stripped_next[24*s +: 12]      = strip(port_data[24*s +: 12], replica_word[4*s +: 2]);
      stripped_next[24*s + 12 +: 12] = strip(port_data[24*s + 12 +: 12], replica_word[4*s + 2 +: 2]);
    end
  end

  always_ff @(posedge gated_clk) begin
    stripped <= stripped_next;
  end

  // Bank write
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      write_address <= beat;
      write_last    <= (beat == 7'd127);
      write_to_bank <= port_start ? write_bank : block_bank;
    end
  end

  assign block_complete = write_pending && write_last;
  assign complete_bank  = write_to_bank;

  assign bank_a_write   = write_pending && !write_to_bank;
  assign bank_b_write   = write_pending && write_to_bank;
  assign bank_a_enable  = bank_a_write || (read_enable && !read_bank);
  assign bank_b_enable  = bank_b_write || (read_enable && read_bank);
  assign bank_a_address = bank_a_write ? write_address : read_address;
  assign bank_b_address = bank_b_write ? write_address : read_address;

  foe_sram_128x64 u_bank_a0 (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (bank_a_enable),
    .write       (bank_a_write),
    .address     (bank_a_address),
    .write_data  (stripped[63:0]),
    .read_data   (bank_a_data[63:0])
  );

  foe_sram_128x64 u_bank_a1 (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (bank_a_enable),
    .write       (bank_a_write),
    .address     (bank_a_address),
    .write_data  (stripped[127:64]),
    .read_data   (bank_a_data[127:64])
  );

  foe_sram_128x64 u_bank_a2 (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (bank_a_enable),
    .write       (bank_a_write),
    .address     (bank_a_address),
    .write_data  (stripped[191:128]),
    .read_data   (bank_a_data[191:128])
  );

  foe_sram_128x64 u_bank_b0 (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (bank_b_enable),
    .write       (bank_b_write),
    .address     (bank_b_address),
    .write_data  (stripped[63:0]),
    .read_data   (bank_b_data[63:0])
  );

  foe_sram_128x64 u_bank_b1 (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (bank_b_enable),
    .write       (bank_b_write),
    .address     (bank_b_address),
    .write_data  (stripped[127:64]),
    .read_data   (bank_b_data[127:64])
  );

  foe_sram_128x64 u_bank_b2 (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (bank_b_enable),
    .write       (bank_b_write),
    .address     (bank_b_address),
    .write_data  (stripped[191:128]),
    .read_data   (bank_b_data[191:128])
  );

  assign read_data = read_bank ? bank_b_data : bank_a_data;

  // A bank is never read and written in one cycle.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(bank_a_write && read_enable && !read_bank));
      assert (!(bank_b_write && read_enable && read_bank));
    end
  end

  // Strip functions
  function automatic logic [5:0] negate(input logic [5:0] value);
    negate = (value == 6'b100000) ? 6'b011111 : -value;
  endfunction

  // Sample {Q, I} times (-j)^q
  function automatic logic [11:0] strip(input logic [11:0] sample, input logic [1:0] quadrant);
    logic [5:0] in_phase;
    logic [5:0] quadrature;
    in_phase   = sample[5:0];
    quadrature = sample[11:6];
    case (quadrant)
      2'd0:    strip = {quadrature, in_phase};
      2'd1:    strip = {negate(in_phase), quadrature};
      2'd2:    strip = {negate(quadrature), negate(in_phase)};
      default: strip = {in_phase, negate(quadrature)};
    endcase
  endfunction

endmodule
