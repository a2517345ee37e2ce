// =============================================================================
// xprop_tb.sv
// Control outputs of falcon_foe from an unknown start
// =============================================================================

`timescale 1ns / 1ps

module xprop_tb;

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
  // Clocks
  // ===========================================================================

  function automatic real clock_period();
    real period = 0.941176;
    void'($value$plusargs("period_ns=%f", period));
    return period;
  endfunction

  real period_ns = clock_period();

  // axi_aclk toggles at every rising core edge, so its edges are core edges.
  initial begin
    core_clk = 1'b0;
    axi_aclk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      axi_aclk = !axi_aclk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  task automatic drive_delay();
    #(period_ns * 0.2);
  endtask

  // ===========================================================================
  // Output monitor
  // ===========================================================================

  localparam int REPORT_LIMIT = 10;

  bit     checking = 1'b0;
  longint samples = 0;
  longint unknown_samples = 0;
  real    last_unknown_ns = -1.0;

  function automatic logic [7:0] control_outputs();
    return {est_valid, est_lock, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq};
  endfunction

  // Sampled in the middle of the low phase, away from every edge.
  always @(negedge core_clk) begin
    if ($isunknown(control_outputs()))
      last_unknown_ns = $realtime;
    if (checking) begin
      samples++;
      if ($isunknown(control_outputs())) begin
        unknown_samples++;
        if (unknown_samples <= REPORT_LIMIT)
          $display("XPROP unknown at %0.3f ns: est_valid %b est_lock %b awready %b wready %b bvalid %b arready %b rvalid %b irq %b",
                   $realtime, est_valid, est_lock, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready,
                   s_axi_rvalid, irq);
      end
    end
  end

  // ===========================================================================
  // AXI4-Lite master
  // ===========================================================================

  localparam int AXI_TIMEOUT = 64;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int cycles = 0;
    @(posedge axi_aclk);
    drive_delay();
    s_axi_awaddr  = address;
    s_axi_awprot  = 3'b000;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = 1'b1;
    do begin
      @(posedge axi_aclk);
      cycles++;
    end while (s_axi_awready !== 1'b1 && cycles < AXI_TIMEOUT);
    drive_delay();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_awaddr  = 'x;
    s_axi_wdata   = 'x;
    s_axi_wstrb   = 'x;
    do begin
      @(posedge axi_aclk);
      cycles++;
    end while (s_axi_bvalid !== 1'b1 && cycles < AXI_TIMEOUT);
    drive_delay();
    s_axi_bready = 1'b0;
    $display("XPROP write %h: %0d AXI cycles", address, cycles);
  endtask

  task automatic axi_read(input logic [11:0] address);
    int cycles = 0;
    @(posedge axi_aclk);
    drive_delay();
    s_axi_araddr  = address;
    s_axi_arprot  = 3'b000;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b1;
    do begin
      @(posedge axi_aclk);
      cycles++;
    end while (s_axi_arready !== 1'b1 && cycles < AXI_TIMEOUT);
    drive_delay();
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = 'x;
    do begin
      @(posedge axi_aclk);
      cycles++;
    end while (s_axi_rvalid !== 1'b1 && cycles < AXI_TIMEOUT);
    drive_delay();
    s_axi_rready = 1'b0;
    $display("XPROP read %h: %h after %0d AXI cycles", address, s_axi_rdata, cycles);
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  // Data inputs stay unknown while their valids are low.
  initial begin
    core_rst_n    = 1'b0;
    axi_aresetn   = 1'b0;
    sym_valid     = 1'b0;
    sym_start     = 1'b0;
    sym_data      = 'x;
    s_axi_awaddr  = 'x;
    s_axi_awprot  = 'x;
    s_axi_awvalid = 1'b0;
    s_axi_wdata   = 'x;
    s_axi_wstrb   = 'x;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_araddr  = 'x;
    s_axi_arprot  = 'x;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = 16'h0;

    repeat (16) @(posedge axi_aclk);
    drive_delay();
    core_rst_n  = 1'b1;
    axi_aresetn = 1'b1;
    $display("XPROP reset released at %0.3f ns, last unknown output at %0.3f ns", $realtime, last_unknown_ns);
    checking = 1'b1;

    repeat (40) @(posedge core_clk);
    axi_read(12'h000);
    axi_write(12'h010, 32'h0000_001F);
    axi_write(12'h004, 32'h0000_0001);
    axi_read(12'h008);
    repeat (400) @(posedge core_clk);
    axi_write(12'h004, 32'h0000_0000);
    repeat (100) @(posedge core_clk);

    $display("XPROP core clock period %f ns", period_ns);
    $display("XPROP samples %0d unknown %0d", samples, unknown_samples);
    $display("XPROP DONE");
    $finish;
  end

endmodule
