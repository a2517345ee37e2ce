// =============================================================================
// scan_shift_tb.sv
// Shift patterns through the scan chains of falcon_foe
// =============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  logic         core_clk;
  logic         core_rst_n;
  logic         axi_aclk;
  logic         axi_aresetn;
  logic         sym_valid;
  logic         sym_start;
  logic [191:0] sym_data;
  logic         est_valid;
  logic         est_lock;
  logic [23:0]  est_offset;
  logic [11:0]  s_axi_awaddr;
  logic [2:0]   s_axi_awprot;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [11:0]  s_axi_araddr;
  logic [2:0]   s_axi_arprot;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic         irq;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  falcon_foe dut (.*);

  // ===========================================================================
  // Shift clocks
  // ===========================================================================

  // Both clocks run in phase at the 10 ns shift period.
  localparam real PERIOD_NS = 10.0;

  initial begin
    core_clk = 1'b0;
    axi_aclk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      core_clk = 1'b1;
      axi_aclk = 1'b1;
      #(PERIOD_NS / 2.0);
      core_clk = 1'b0;
      axi_aclk = 1'b0;
    end
  end

  // ===========================================================================
  // Patterns
  // ===========================================================================

  localparam int MAX_CYCLES = 4096;

  logic [15:0] patterns [MAX_CYCLES];
  string       pattern_file;
  int          cycles;

  // scan_out is sampled before each falling edge, then scan_in moves.
  initial begin
    core_rst_n    = 1'b1;
    axi_aresetn   = 1'b1;
    sym_valid     = 1'b0;
    sym_start     = 1'b0;
    sym_data      = '0;
    s_axi_awaddr  = '0;
    s_axi_awprot  = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_araddr  = '0;
    s_axi_arprot  = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
    scan_en       = 1'b1;
    test_mode     = 1'b1;
    scan_in       = '0;

    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)
        || cycles > MAX_CYCLES) begin
      $display("SHIFT no pattern file or cycle count");
      $finish;
    end
    $readmemh(pattern_file, patterns, 0, cycles - 1);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      $display("SHIFT %0d %b", cycle, scan_out);
      scan_in = patterns[cycle];
    end
    @(negedge core_clk);
    $display("SHIFT %0d %b", cycles, scan_out);
    $display("SHIFT DONE");
    $finish;
  end

endmodule
