// =============================================================================
// falcon_foe_tb.sv
// Self-checking top-level testbench of falcon_foe
// =============================================================================

`timescale 1ns / 1ps

module falcon_foe_tb;

  // ===========================================================================
  // Register map
  // ===========================================================================

  localparam logic [11:0] ID_ADDRESS              = 12'h000;
  localparam logic [11:0] CONTROL_ADDRESS         = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS          = 12'h008;
  localparam logic [11:0] IRQ_STATUS_ADDRESS      = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE_ADDRESS      = 12'h010;
  localparam logic [11:0] REQUANT_SHIFT_ADDRESS   = 12'h014;
  localparam logic [11:0] SIDELOBE_WINDOW_ADDRESS = 12'h018;
  localparam logic [11:0] LOCK_RATIO_ADDRESS      = 12'h01C;
  localparam logic [11:0] MIN_METRIC_ADDRESS      = 12'h020;
  localparam logic [11:0] TRACK_MIN_ADDRESS       = 12'h024;
  localparam logic [11:0] ESTIMATE_ADDRESS        = 12'h028;
  localparam logic [11:0] PEAK_ADDRESS            = 12'h02C;
  localparam logic [11:0] PEAK_METRIC_ADDRESS     = 12'h030;
  localparam logic [11:0] SIDELOBE_METRIC_ADDRESS = 12'h034;
  localparam logic [11:0] TRACK_MAGNITUDE_ADDRESS = 12'h038;
  localparam logic [11:0] EVENT_COUNT_ADDRESS     = 12'h040;
  localparam logic [11:0] REPLICA_ADDRESS         = 12'h400;
  localparam logic [11:0] METRIC_ADDRESS          = 12'h800;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [31:0] CONTROL_ENABLE = 32'h0000_0001;
  localparam logic [31:0] STATUS_BUSY    = 32'h0000_0004;
  localparam logic [4:0]  ALL_EVENTS     = 5'h1F;

  localparam int EVENT_ESTIMATE      = 0;
  localparam int EVENT_LOCK_GAINED   = 1;
  localparam int EVENT_LOCK_LOST     = 2;
  localparam int EVENT_ACQ_FAILED    = 3;
  localparam int EVENT_CAPTURE_ERROR = 4;

  // ===========================================================================
  // Case files
  // ===========================================================================

  localparam int BEATS         = 128;
  localparam int MAX_BLOCKS    = 16;
  localparam int MAX_RECORDS   = 32;
  localparam int MAX_SETUPS    = 8;
  localparam int MAX_IMAGES    = 4;
  localparam int SETUP_WORDS   = 8;
  localparam int RECORD_WORDS  = 16;
  localparam int IMAGE_WORDS   = 272;
  localparam logic [31:0] RECORD_MAGIC = 32'hE5E5_0000;

  localparam int WORD_MAGIC      = 0;
  localparam int WORD_POOL       = 1;
  localparam int WORD_BEATS      = 2;
  localparam int WORD_ROLE       = 3;
  localparam int WORD_SETUP      = 4;
  localparam int WORD_FLAGS      = 5;
  localparam int WORD_ESTIMATE   = 6;
  localparam int WORD_PEAK       = 7;
  localparam int WORD_PEAK_METRIC = 8;
  localparam int WORD_SIDELOBE   = 9;
  localparam int WORD_MAGNITUDE  = 10;
  localparam int WORD_FREQUENCY  = 11;
  localparam int WORD_SLOPE      = 12;
  localparam int WORD_CORRECTION = 13;
  localparam int WORD_IMAGE      = 14;
  localparam int WORD_TRUE       = 15;

  localparam int ROLE_NOSTART = 0;
  localparam int ROLE_SHORT   = 1;
  localparam int ROLE_DISCARD = 2;
  localparam int ROLE_ABORTED = 3;
  localparam int ROLE_ACQUIRE = 4;
  localparam int ROLE_TRACK   = 5;

  // ===========================================================================
  // Targets
  // ===========================================================================

  localparam int  ACQUISITION_LIMIT = 35500;
  localparam int  TRACKING_LIMIT    = 1100;
  localparam int  TRACKING_SPACING  = 1200;
  localparam int  ACQUISITION_WAIT  = 60000;
  localparam int  TRACKING_WAIT     = 6000;
  localparam int  ERROR_LIMIT       = 20;

  // A disable written this many cycles after the estimate time less the zoom
  // passes reaches the core midway through the 128-cycle sidelobe read-back.
  localparam int  READBACK_DELAY    = 30;

  // A block start this many cycles before a tracking estimate falls after
  // the pass has released its bank and before the next block is taken.
  localparam int  RELEASE_LEAD      = 20;

  // ===========================================================================
  // Ports
  // ===========================================================================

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

  falcon_foe dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .axi_aclk      (axi_aclk),
    .axi_aresetn   (axi_aresetn),
    .sym_valid     (sym_valid),
    .sym_start     (sym_start),
    .sym_data      (sym_data),
    .est_valid     (est_valid),
    .est_lock      (est_lock),
    .est_offset    (est_offset),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // The AXI clock toggles on every core rising edge, so its rising edges
  // coincide with every second core rising edge.
  function automatic real clock_period();
    real period = 0.941176;
    void'($value$plusargs("period_ns=%f", period));
    return period;
  endfunction

  real period_ns = clock_period();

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

  longint core_cycle = 0;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // Inputs change a fifth of a core period after the edge, so that no
  // simulator can order them against the flops that sample them.
  task automatic drive_delay();
    #(period_ns * 0.2);
  endtask

  // ===========================================================================
  // Run state
  // ===========================================================================

  string  test_name;
  string  case_folder;
  string  stage = "start";
  int     lanes = 0;
  int     error_count = 0;
  longint watchdog_limit = 400000;

  logic [31:0]  replica_words [0:255];
  logic [191:0] block_beats   [0:MAX_BLOCKS*BEATS-1];
  logic [31:0]  setup_words   [0:MAX_SETUPS*SETUP_WORDS-1];
  logic [31:0]  record_words  [0:MAX_RECORDS*RECORD_WORDS-1];
  logic [31:0]  metric_words  [0:MAX_IMAGES*IMAGE_WORDS-1];
  int           record_count;

  logic [31:0] control_value = 32'h0;
  logic [4:0]  irq_enable_value = 5'h0;
  logic [4:0]  expected_status = 5'h0;
  logic [15:0] expected_counts [5];
  int          pending_capture_errors = 0;

  int     expected_strobes [$];
  bit     strobe_seen      [MAX_RECORDS];
  longint strobe_edge      [MAX_RECORDS];
  longint start_edge       [MAX_RECORDS];
  longint last_edge        [MAX_RECORDS];
  longint previous_start_edge = -100000;
  bit     checking_outputs = 1'b0;
  bit     lock_fall_allowed = 1'b0;
  bit     offset_clear_allowed = 1'b0;
  logic   previous_lock = 1'b0;
  logic [23:0] previous_offset = 24'h0;
  int     latency_worst = -1;

  // ===========================================================================
  // Errors and end of run
  // ===========================================================================

  task automatic finish_run();
    if (checking_outputs && expected_strobes.size() != 0) begin
      error_count++;
      $display("ERROR: %0d expected est_valid strobes never came", expected_strobes.size());
    end
    $display("run %s: %0d errors at cycle %0d", test_name, error_count, core_cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic fail(input string message);
    error_count++;
    $display("ERROR: cycle %0d, %s: %s", core_cycle, stage, message);
  endtask

  always @(posedge core_clk) begin
    if (error_count >= ERROR_LIMIT)
      finish_run();
    if (core_cycle > watchdog_limit) begin
      fail($sformatf("watchdog expired after %0d cycles", watchdog_limit));
      finish_run();
    end
  end

  // ===========================================================================
  // Case access
  // ===========================================================================

  function automatic logic [31:0] record_word(input int record, input int word);
    return record_words[record * RECORD_WORDS + word];
  endfunction

  function automatic bit record_strobe(input int record);
    logic [31:0] flags = record_word(record, WORD_FLAGS);
    return flags[0];
  endfunction

  function automatic bit record_lock(input int record);
    logic [31:0] flags = record_word(record, WORD_FLAGS);
    return flags[1];
  endfunction

  function automatic logic [4:0] record_events(input int record);
    logic [31:0] flags = record_word(record, WORD_FLAGS);
    return flags[12:8];
  endfunction

  function automatic int record_beats(input int record);
    logic [31:0] beats = record_word(record, WORD_BEATS);
    return int'(beats[15:0]);
  endfunction

  function automatic int record_extra(input int record);
    logic [31:0] beats = record_word(record, WORD_BEATS);
    return int'(beats[31:16]);
  endfunction

  function automatic int record_role(input int record);
    return int'(record_word(record, WORD_ROLE));
  endfunction

  task automatic load_case(input string name);
    case_folder = {"tests/cases/", name};
    foreach (record_words[i]) record_words[i] = 32'h0;
    foreach (setup_words[i]) setup_words[i] = 32'h0;
    foreach (metric_words[i]) metric_words[i] = 32'h0;
    $readmemh({case_folder, "/replica.hex"}, replica_words);
    $readmemh({case_folder, "/blocks.hex"}, block_beats);
    $readmemh({case_folder, "/setup.hex"}, setup_words);
    $readmemh({case_folder, "/expect.hex"}, record_words);
    record_count = 0;
    while (record_count < MAX_RECORDS && record_word(record_count, WORD_MAGIC) === (RECORD_MAGIC | record_count))
      record_count++;
    if (record_count == 0)
      fail({"no expectation records in ", case_folder});
    for (int record = 0; record < record_count; record++)
      if (record_word(record, WORD_IMAGE) != 32'hFFFF_FFFF) begin
        $readmemh({case_folder, "/metrics.hex"}, metric_words);
        break;
      end
    $display("case %s: %0d records", case_folder, record_count);
  endtask

  // ===========================================================================
  // Estimate checker
  // ===========================================================================

  int          checked_record;
  logic [31:0] checked_estimate;

  always @(posedge core_clk) begin
    if (checking_outputs) begin
      if ($isunknown({est_valid, est_lock, est_offset, irq}))
        fail($sformatf("unknown output: est_valid %b est_lock %b est_offset %h irq %b", est_valid, est_lock, est_offset, irq));

      if (est_valid === 1'b1) begin
        if (expected_strobes.size() == 0) begin
          fail($sformatf("unexpected est_valid, est_offset %0d est_lock %b", $signed(est_offset), est_lock));
        end else begin
          checked_record = expected_strobes.pop_front();
          checked_estimate = record_word(checked_record, WORD_ESTIMATE);
          if (est_offset !== checked_estimate[23:0] || est_lock !== 1'b1)
            fail($sformatf("record %0d: est_offset %0d est_lock %b, model %0d and 1", checked_record,
                           $signed(est_offset), est_lock, $signed(checked_estimate[23:0])));
          strobe_seen[checked_record] = 1'b1;
          strobe_edge[checked_record] = core_cycle + 1;
        end
      end else begin
        if (est_lock === 1'b1 && previous_lock === 1'b0)
          fail("est_lock rose without est_valid");
        if (est_offset !== previous_offset && !(offset_clear_allowed && est_offset === 24'h0))
          fail($sformatf("est_offset changed from %0d to %0d without est_valid", $signed(previous_offset), $signed(est_offset)));
      end

      if (est_lock === 1'b0 && previous_lock === 1'b1 && !lock_fall_allowed)
        fail("est_lock fell without cause");
      previous_lock = est_lock;
      previous_offset = est_offset;
    end
  end

  // ===========================================================================
  // AXI4-Lite monitor
  // ===========================================================================

  int  writes_accepted = 0;
  int  data_accepted = 0;
  int  writes_answered = 0;
  int  reads_accepted = 0;
  int  reads_answered = 0;
  bit  axi_hold_low = 1'b1;
  logic        last_bvalid = 1'b0;
  logic        last_rvalid = 1'b0;
  logic [1:0]  last_bresp;
  logic [1:0]  last_rresp;
  logic [31:0] last_rdata;

  function automatic logic axi_outputs_active();
    return s_axi_awready | s_axi_wready | s_axi_bvalid | s_axi_arready | s_axi_rvalid;
  endfunction

  always @(negedge axi_aresetn) begin
    axi_hold_low = 1'b1;
    #(period_ns * 0.05);
    if (checking_outputs && axi_outputs_active() !== 1'b0)
      fail("AXI VALID or READY output high right after axi_aresetn fell");
  end

  always @(posedge axi_aclk) begin
    if (axi_aresetn !== 1'b1 || axi_hold_low) begin
      if (checking_outputs && axi_outputs_active() !== 1'b0)
        fail("AXI VALID or READY output high in reset or at the first edge after it");
      writes_accepted = 0;
      data_accepted = 0;
      writes_answered = 0;
      reads_accepted = 0;
      reads_answered = 0;
      last_bvalid = 1'b0;
      last_rvalid = 1'b0;
      if (axi_aresetn === 1'b1)
        axi_hold_low = 1'b0;
    end else if (checking_outputs) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
        fail("unknown AXI VALID or READY output");
      if (s_axi_awready !== s_axi_wready)
        fail("AWREADY and WREADY differ");

      if (s_axi_bvalid && writes_answered >= writes_accepted && writes_answered >= data_accepted)
        fail("BVALID without an accepted write");
      if (s_axi_rvalid && reads_answered >= reads_accepted)
        fail("RVALID without an accepted read");
      if (last_bvalid && !s_axi_bvalid)
        fail("BVALID fell before BREADY");
      if (last_bvalid && s_axi_bvalid && s_axi_bresp !== last_bresp)
        fail("BRESP changed while BVALID waited");
      if (last_rvalid && !s_axi_rvalid)
        fail("RVALID fell before RREADY");
      if (last_rvalid && s_axi_rvalid && (s_axi_rresp !== last_rresp || s_axi_rdata !== last_rdata))
        fail("RDATA or RRESP changed while RVALID waited");

      if (s_axi_awvalid && s_axi_awready) writes_accepted++;
      if (s_axi_wvalid && s_axi_wready) data_accepted++;
      if (s_axi_bvalid && s_axi_bready) writes_answered++;
      if (s_axi_arvalid && s_axi_arready) reads_accepted++;
      if (s_axi_rvalid && s_axi_rready) reads_answered++;
      last_bvalid = s_axi_bvalid && !s_axi_bready;
      last_rvalid = s_axi_rvalid && !s_axi_rready;
      last_bresp = s_axi_bresp;
      last_rresp = s_axi_rresp;
      last_rdata = s_axi_rdata;
    end
  end

  // ===========================================================================
  // AXI4-Lite master
  // ===========================================================================

  int axi_timeout = 400;

  task automatic axi_idle_outputs();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
  endtask

  // One transfer process serves every caller from a queue, so the handshake
  // and compare code exists once however many calls the runs make.
  typedef struct {
    bit          write;
    bit          read;
    bit          at_once;
    bit          check;
    logic [11:0] write_address;
    logic [31:0] write_data;
    logic [3:0]  write_strobe;
    logic [11:0] read_address;
    logic [31:0] expected_data;
    logic [31:0] mask;
    logic [1:0]  expected_response;
    string       what;
  } axi_request_t;

  localparam int RESULT_SLOTS = 64;

  axi_request_t axi_requests [$];
  int           axi_issued = 0;
  int           axi_completed = 0;
  logic [1:0]   result_write_response [RESULT_SLOTS];
  logic [31:0]  result_read_data      [RESULT_SLOTS];
  logic [1:0]   result_read_response  [RESULT_SLOTS];

  initial begin : axi_master
    axi_request_t request;
    bit address_done;
    bit data_done;
    bit response_done;
    bit read_address_done;
    bit read_done;
    bit address_seen;
    bit data_seen;
    bit response_seen;
    bit read_address_seen;
    bit read_seen;
    logic [1:0]  write_response;
    logic [31:0] read_data;
    logic [1:0]  read_response;
    int cycles;

    forever begin
      wait (axi_requests.size() != 0);
      request = axi_requests.pop_front();
      address_done = !request.write;
      data_done = !request.write;
      response_done = !request.write;
      read_address_done = !request.read;
      read_done = !request.read;
      cycles = 0;
      write_response = 2'bxx;
      read_response = 2'bxx;
      read_data = 32'hx;
      if (!request.at_once) begin
        @(posedge axi_aclk);
        drive_delay();
      end
      if (request.write) begin
        s_axi_awaddr  = request.write_address;
        s_axi_awprot  = 3'($urandom);
        s_axi_awvalid = 1'b1;
        s_axi_wdata   = request.write_data;
        s_axi_wstrb   = request.write_strobe;
        s_axi_wvalid  = 1'b1;
        s_axi_bready  = 1'b1;
      end
      if (request.read) begin
        s_axi_araddr  = request.read_address;
        s_axi_arprot  = 3'($urandom);
        s_axi_arvalid = 1'b1;
        s_axi_rready  = 1'b1;
      end

      // Handshakes are sampled at the edge and answered after the drive delay.
      while (!(address_done && data_done && response_done && read_address_done && read_done)) begin
        @(posedge axi_aclk);
        cycles++;
        address_seen = !address_done && s_axi_awready === 1'b1;
        data_seen = !data_done && s_axi_wready === 1'b1;
        response_seen = !response_done && s_axi_bvalid === 1'b1;
        read_address_seen = !read_address_done && s_axi_arready === 1'b1;
        read_seen = !read_done && s_axi_rvalid === 1'b1;
        if (response_seen)
          write_response = s_axi_bresp;
        if (read_seen) begin
          read_data = s_axi_rdata;
          read_response = s_axi_rresp;
        end
        drive_delay();
        if (address_seen) begin
          address_done = 1'b1;
          s_axi_awvalid = 1'b0;
        end
        if (data_seen) begin
          data_done = 1'b1;
          s_axi_wvalid = 1'b0;
        end
        if (response_seen) begin
          response_done = 1'b1;
          s_axi_bready = 1'b0;
        end
        if (read_address_seen) begin
          read_address_done = 1'b1;
          s_axi_arvalid = 1'b0;
        end
        if (read_seen) begin
          read_done = 1'b1;
          s_axi_rready = 1'b0;
        end
        if (cycles > axi_timeout) begin
          fail($sformatf("AXI transfer timed out: write %b at %h, read %b at %h", request.write,
                         request.write_address, request.read, request.read_address));
          axi_idle_outputs();
          break;
        end
      end

      if (request.check && request.write && write_response !== request.expected_response)
        fail($sformatf("write %h to %h with strobe %b: response %b, expected %b", request.write_data,
                       request.write_address, request.write_strobe, write_response, request.expected_response));
      if (request.check && request.read) begin
        if (read_response !== request.expected_response)
          fail($sformatf("read %s at %h: response %b, expected %b", request.what, request.read_address,
                         read_response, request.expected_response));
        else if ((read_data & request.mask) !== (request.expected_data & request.mask))
          fail($sformatf("read %s at %h: %h, expected %h (mask %h)", request.what, request.read_address,
                         read_data, request.expected_data, request.mask));
      end
      result_write_response[axi_completed % RESULT_SLOTS] = write_response;
      result_read_data[axi_completed % RESULT_SLOTS] = read_data;
      result_read_response[axi_completed % RESULT_SLOTS] = read_response;
      axi_completed++;
    end
  end

  // Direct pin work waits until every queued transfer is done.
  task automatic axi_quiet();
    wait (axi_requests.size() == 0 && axi_completed == axi_issued);
  endtask

  task automatic axi_issue(input axi_request_t request, output int slot);
    int ticket = axi_issued;
    axi_issued++;
    axi_requests.push_back(request);
    wait (axi_completed > ticket);
    slot = ticket % RESULT_SLOTS;
  endtask

  // Write and read issued in the same cycle, either one optional. With
  // at_once the valids rise now, without waiting for the next edge.
  task automatic axi_transfer(input bit do_write, input logic [11:0] write_address, input logic [31:0] write_data,
                              input logic [3:0] write_strobe, output logic [1:0] write_response,
                              input bit do_read, input logic [11:0] read_address,
                              output logic [31:0] read_data, output logic [1:0] read_response,
                              input bit at_once = 1'b0);
    axi_request_t request;
    int slot;
    request = '{write: do_write, read: do_read, at_once: at_once, check: 1'b0, write_address: write_address,
                write_data: write_data, write_strobe: write_strobe, read_address: read_address,
                expected_data: 32'h0, mask: 32'h0, expected_response: OKAY, what: ""};
    axi_issue(request, slot);
    write_response = result_write_response[slot];
    read_data = result_read_data[slot];
    read_response = result_read_response[slot];
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    logic [31:0] unused_data;
    logic [1:0]  unused_response;
    axi_transfer(1'b1, address, data, strobe, response, 1'b0, 12'h0, unused_data, unused_response);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    logic [1:0] unused_response;
    axi_transfer(1'b0, 12'h0, 32'h0, 4'h0, unused_response, 1'b1, address, data, response);
  endtask

  task automatic check_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                             input logic [1:0] expected_response = OKAY);
    axi_request_t request;
    int slot;
    request = '{write: 1'b1, read: 1'b0, at_once: 1'b0, check: 1'b1, write_address: address, write_data: data,
                write_strobe: strobe, read_address: 12'h0, expected_data: 32'h0, mask: 32'h0,
                expected_response: expected_response, what: ""};
    axi_issue(request, slot);
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] expected, input string what,
                            input logic [31:0] mask = 32'hFFFF_FFFF, input logic [1:0] expected_response = OKAY);
    axi_request_t request;
    int slot;
    request = '{write: 1'b0, read: 1'b1, at_once: 1'b0, check: 1'b1, write_address: 12'h0, write_data: 32'h0,
                write_strobe: 4'h0, read_address: address, expected_data: expected, mask: mask,
                expected_response: expected_response, what: what};
    axi_issue(request, slot);
  endtask

  // ===========================================================================
  // Symbol driver
  // ===========================================================================

  logic [15:0] gap_state = 16'hACE1;

  function automatic int next_gap();
    gap_state = {gap_state[14:0], gap_state[15] ^ gap_state[13] ^ gap_state[12] ^ gap_state[10]};
    return (gap_state[2:0] == 3'd0) ? int'(gap_state[4:3]) + 1 : 0;
  endfunction

  task automatic drive_beat(input logic [191:0] data, input logic start);
    @(posedge core_clk);
    drive_delay();
    sym_valid = 1'b1;
    sym_start = start;
    sym_data  = data;
  endtask

  task automatic drive_idle(input int cycles);
    repeat (cycles) begin
      @(posedge core_clk);
      drive_delay();
      sym_valid = 1'b0;
      sym_start = 1'b0;
      sym_data  = {6{$urandom}};
    end
  endtask

  // A start after a short block raises the capture error of that block.
  task automatic note_start_beat(input int record);
    start_edge[record] = core_cycle + 1;
    if (pending_capture_errors > 0) begin
      pending_capture_errors--;
      expected_counts[EVENT_CAPTURE_ERROR]++;
      expected_status[EVENT_CAPTURE_ERROR] = 1'b1;
    end
    if (record_role(record) == ROLE_SHORT)
      pending_capture_errors++;
  endtask

  bit symbol_go = 1'b0;
  int symbol_record;
  int symbol_first;
  int symbol_count;
  bit symbol_gapped;
  bit symbol_extra;

  // Beats first..first+count-1 of a record's block; gapped adds random idle
  // cycles. Extra beats carry the complement of the block's first beats,
  // without start.
  initial begin : symbol_driver
    int pool;
    bit with_start;
    forever begin
      wait (symbol_go);
      pool = int'(record_word(symbol_record, WORD_POOL));
      with_start = record_role(symbol_record) != ROLE_NOSTART;
      if (symbol_extra) begin
        for (int beat = 0; beat < record_extra(symbol_record); beat++)
          drive_beat(~block_beats[pool * BEATS + beat], 1'b0);
      end else begin
        for (int beat = symbol_first; beat < symbol_first + symbol_count; beat++) begin
          if (symbol_gapped && beat != symbol_first)
            drive_idle(next_gap());
          drive_beat(block_beats[pool * BEATS + beat], beat == 0 && with_start);
          if (beat == 0 && with_start)
            note_start_beat(symbol_record);
          if (beat == BEATS - 1)
            last_edge[symbol_record] = core_cycle + 1;
        end
      end
      symbol_go = 1'b0;
    end
  end

  task automatic send_beats(input int record, input int first, input int count, input bit gapped = 1'b0);
    symbol_record = record;
    symbol_first = first;
    symbol_count = count;
    symbol_gapped = gapped;
    symbol_extra = 1'b0;
    symbol_go = 1'b1;
    wait (!symbol_go);
  endtask

  task automatic send_extra(input int record);
    symbol_record = record;
    symbol_extra = 1'b1;
    symbol_go = 1'b1;
    wait (!symbol_go);
  endtask

  task automatic expect_record(input int record);
    if (record_strobe(record)) begin
      strobe_seen[record] = 1'b0;
      expected_strobes.push_back(record);
    end
    if (!record_lock(record) && previous_lock === 1'b1)
      lock_fall_allowed = 1'b1;
  endtask

  // A whole record; chain leaves the bus driven so the next beat follows at once.
  task automatic send_record(input int record, input bit chain = 1'b0, input bit gapped = 1'b0);
    stage = $sformatf("record %0d", record);
    expect_record(record);
    send_beats(record, 0, record_beats(record), gapped);
    send_extra(record);
    if (!chain)
      drive_idle(1);
  endtask

  // ===========================================================================
  // Outcomes and register state
  // ===========================================================================

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_strobe(input int record, input int limit);
    longint deadline = core_cycle + longint'(limit);
    while (!strobe_seen[record] && core_cycle < deadline)
      @(posedge core_clk);
    if (!strobe_seen[record])
      fail($sformatf("record %0d: no est_valid within %0d cycles", record, limit));
  endtask

  task automatic wait_irq(input int record, input int limit);
    longint deadline = core_cycle + longint'(limit);
    while (irq !== 1'b1 && core_cycle < deadline)
      @(posedge core_clk);
    if (irq !== 1'b1)
      fail($sformatf("record %0d: no interrupt within %0d cycles", record, limit));
  endtask

  task automatic add_events(input logic [4:0] events);
    for (int event_index = 0; event_index < 5; event_index++)
      if (events[event_index]) begin
        expected_counts[event_index]++;
        expected_status[event_index] = 1'b1;
      end
  endtask

  task automatic wait_outcome(input int record);
    int limit = record_role(record) == ROLE_ACQUIRE ? ACQUISITION_WAIT : TRACKING_WAIT;
    stage = $sformatf("outcome of record %0d", record);
    if (record_strobe(record))
      wait_strobe(record, limit);
    else
      wait_irq(record, limit);
    add_events(record_events(record));
  endtask

  function automatic int latency(input int record);
    return int'(strobe_edge[record] - last_edge[record]);
  endfunction

  // Registers that follow the engine, after a record's outcome.
  task automatic check_results(input int record);
    bit lock = record_lock(record);
    logic [31:0] estimate = record_word(record, WORD_ESTIMATE);
    check_read(STATUS_ADDRESS, {28'h0, 1'b0, 1'b0, lock, lock}, "STATUS", ~STATUS_BUSY);
    check_read(ESTIMATE_ADDRESS, estimate, "ESTIMATE");
    check_read(PEAK_ADDRESS, record_word(record, WORD_PEAK), "PEAK");
    check_read(PEAK_METRIC_ADDRESS, record_word(record, WORD_PEAK_METRIC), "PEAK_METRIC");
    check_read(SIDELOBE_METRIC_ADDRESS, record_word(record, WORD_SIDELOBE), "SIDELOBE_METRIC");
    check_read(TRACK_MAGNITUDE_ADDRESS, record_word(record, WORD_MAGNITUDE), "TRACK_MAGNITUDE");
    if (est_lock !== lock)
      fail($sformatf("record %0d: est_lock %b, model %b", record, est_lock, lock));
    if (est_offset !== estimate[23:0])
      fail($sformatf("record %0d: est_offset %0d, model %0d", record, $signed(est_offset), $signed(estimate[23:0])));
    if (!lock)
      lock_fall_allowed = 1'b0;
  endtask

  task automatic check_events();
    check_read(IRQ_STATUS_ADDRESS, {27'h0, expected_status}, "IRQ_STATUS");
    for (int event_index = 0; event_index < 5; event_index++)
      check_read(EVENT_COUNT_ADDRESS + 12'(4 * event_index), {16'h0, expected_counts[event_index]},
                 $sformatf("EVENT_COUNT_%0d", event_index));
    repeat (2) @(posedge axi_aclk);
    if (irq !== |(expected_status & irq_enable_value))
      fail($sformatf("irq %b with IRQ_STATUS %b and IRQ_ENABLE %b", irq, expected_status, irq_enable_value));
  endtask

  task automatic clear_events();
    if (expected_status != 5'h0) begin
      check_write(IRQ_STATUS_ADDRESS, {27'h0, expected_status});
      expected_status = 5'h0;
      repeat (3) @(posedge axi_aclk);
      if (irq !== 1'b0)
        fail("irq still high after IRQ_STATUS was cleared");
      check_read(IRQ_STATUS_ADDRESS, 32'h0, "IRQ_STATUS after clearing");
    end
  endtask

  // Quiet point: interrupts, counters and results against the record.
  bit state_go = 1'b0;
  int state_record;

  initial begin : state_checker
    forever begin
      wait (state_go);
      stage = $sformatf("state after record %0d", state_record);
      wait_cycles(16);
      check_events();
      check_results(state_record);
      clear_events();
      state_go = 1'b0;
    end
  end

  task automatic check_state(input int record);
    state_record = record;
    state_go = 1'b1;
    wait (!state_go);
  endtask

  task automatic finish_record(input int record);
    wait_outcome(record);
    check_state(record);
  endtask

  task automatic note_latency(input int record);
    int cycles = latency(record);
    bit spaced = start_edge[record] - previous_start_edge >= TRACKING_SPACING;
    if (spaced)
      $display("record %0d: estimate %0d cycles after the last beat", record, cycles);
    else
      $display("record %0d: estimate %0d cycles after the last beat, close behind the previous block", record, cycles);
    if (spaced) begin
      if (cycles > latency_worst)
        latency_worst = cycles;
      if (cycles > TRACKING_LIMIT)
        fail($sformatf("record %0d: tracking latency %0d cycles, limit %0d", record, cycles, TRACKING_LIMIT));
    end
  endtask

  // ===========================================================================
  // Configuration
  // ===========================================================================

  task automatic apply_setup(input int index, input bit enable);
    logic [31:0] control = setup_words[index * SETUP_WORDS];
    check_write(REQUANT_SHIFT_ADDRESS, setup_words[index * SETUP_WORDS + 1]);
    check_write(SIDELOBE_WINDOW_ADDRESS, setup_words[index * SETUP_WORDS + 2]);
    check_write(LOCK_RATIO_ADDRESS, setup_words[index * SETUP_WORDS + 3]);
    check_write(MIN_METRIC_ADDRESS, setup_words[index * SETUP_WORDS + 4]);
    check_write(TRACK_MIN_ADDRESS, setup_words[index * SETUP_WORDS + 5]);
    check_write(IRQ_ENABLE_ADDRESS, {27'h0, ALL_EVENTS});
    irq_enable_value = ALL_EVENTS;
    control_value = control | (enable ? CONTROL_ENABLE : 32'h0);
    check_write(CONTROL_ADDRESS, control_value);
  endtask

  task automatic load_replica();
    stage = "replica load";
    for (int word = 0; word < 256; word++)
      check_write(REPLICA_ADDRESS + 12'(4 * word), replica_words[word]);
  endtask

  task automatic enable_engine();
    control_value = control_value | CONTROL_ENABLE;
    check_write(CONTROL_ADDRESS, control_value);
  endtask

  // Clearing ENABLE drops est_lock without an event; the windows open once BUSY falls.
  task automatic disable_engine();
    logic [31:0] status;
    logic [1:0]  response;
    int polls = 0;
    stage = "disable";
    lock_fall_allowed = 1'b1;
    control_value = control_value & ~CONTROL_ENABLE;
    check_write(CONTROL_ADDRESS, control_value);
    do begin
      reg_read(STATUS_ADDRESS, status, response);
      polls++;
    end while ((status & STATUS_BUSY) != 0 && polls < 50);
    if ((status & STATUS_BUSY) != 0)
      fail("STATUS.BUSY stays high after ENABLE was cleared");
    wait_cycles(8);
    if (est_lock !== 1'b0)
      fail("est_lock still high after ENABLE was cleared");
    lock_fall_allowed = 1'b0;
  endtask

  task automatic check_metric_image(input int image);
    stage = $sformatf("metric image %0d", image);
    for (int word = 0; word < IMAGE_WORDS; word++)
      check_read(METRIC_ADDRESS + 12'(4 * word), metric_words[image * IMAGE_WORDS + word],
                 $sformatf("metric word %0d half %0d", word / 2, word % 2));
  endtask

  task automatic check_record_image(input int record);
    check_metric_image(int'(record_word(record, WORD_IMAGE)));
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  task automatic reset_expectations();
    expected_status = 5'h0;
    foreach (expected_counts[i]) expected_counts[i] = 16'h0;
  endtask

  task automatic power_on_reset();
    stage = "power-on reset";
    core_rst_n  = 1'b0;
    axi_aresetn = 1'b0;
    repeat (8) @(posedge axi_aclk);
    @(posedge axi_aclk);
    drive_delay();
    core_rst_n  = 1'b1;
    axi_aresetn = 1'b1;
    repeat (6) @(posedge axi_aclk);
    previous_lock = est_lock;
    previous_offset = est_offset;
    checking_outputs = 1'b1;
    if (est_valid !== 1'b0 || est_lock !== 1'b0 || est_offset !== 24'h0 || irq !== 1'b0)
      fail("outputs not at their reset values");
  endtask

  // One core cycle low or more, launched at a core edge where axi_aclk rises (aligned) or falls.
  task automatic pulse_core_reset(input bit aligned, input int cycles);
    lock_fall_allowed = 1'b1;
    offset_clear_allowed = 1'b1;
    do @(posedge core_clk); while (axi_aclk !== aligned);
    drive_delay();
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    drive_delay();
    core_rst_n = 1'b1;
  endtask

  task automatic settle_core_reset();
    wait_cycles(12);
    if (est_lock !== 1'b0 || est_valid !== 1'b0 || est_offset !== 24'h0)
      fail($sformatf("after a core reset: est_lock %b est_valid %b est_offset %h", est_lock, est_valid, est_offset));
    lock_fall_allowed = 1'b0;
    offset_clear_allowed = 1'b0;
  endtask

  // ===========================================================================
  // Run preparation
  // ===========================================================================

  task automatic start_run(input string name, input bit configure = 1'b1);
    logic [31:0] identity;
    logic [1:0]  response;
    load_case(name);
    power_on_reset();
    stage = "identification";
    reg_read(ID_ADDRESS, identity, response);
    if (response !== OKAY || identity[31:16] !== 16'h464F || identity[7:0] !== 8'h01 ||
        identity[15:8] < 8'd6 || identity[15:8] > 8'd10 || (lanes != 0 && identity[15:8] !== 8'(lanes)))
      fail($sformatf("ID %h, response %b", identity, response));
    lanes = int'(identity[15:8]);
    $display("lanes %0d", lanes);
    reset_expectations();
    if (configure) begin
      load_replica();
      apply_setup(int'(record_word(0, WORD_SETUP)), 1'b1);
    end
  endtask

  task automatic acquire_record(input int record);
    send_record(record);
    finish_record(record);
  endtask

  // ===========================================================================
  // Run: workload
  // ===========================================================================

  task automatic run_workload();
    int acquisition_cycles;

    // Acquisition

    send_record(0);
    $display("FIGURE acq_start_ns %0d", longint'($realtime));
    wait_outcome(0);
    $display("FIGURE acq_end_ns %0d", longint'($realtime));
    acquisition_cycles = latency(0);
    $display("FIGURE acq_cycles %0d", acquisition_cycles);
    if (lanes >= 8 && acquisition_cycles > ACQUISITION_LIMIT)
      fail($sformatf("acquisition took %0d cycles, limit %0d", acquisition_cycles, ACQUISITION_LIMIT));
    check_state(0);
    previous_start_edge = start_edge[0];

    // Tracking blocks 1,400 cycles apart
    for (int record = 1; record < record_count; record++) begin
      while (core_cycle < previous_start_edge + 1400)
        @(posedge core_clk);
      if (record == record_count - 1)
        $display("FIGURE track_start_ns %0d", longint'($realtime));
      send_record(record);
      wait_outcome(record);
      if (record == record_count - 1)
        $display("FIGURE track_end_ns %0d", longint'($realtime));
      note_latency(record);
      previous_start_edge = start_edge[record];
      check_state(record);
    end
  endtask

  // ===========================================================================
  // Run: track_gaps
  // ===========================================================================

  task automatic send_pair(input int first, input int gap);
    send_record(first, gap == 0);
    if (gap > 1)
      drive_idle(gap - 1);
    send_record(first + 1);
    wait_outcome(first);
    note_latency(first);
    check_state(first);
    wait_outcome(first + 1);
    previous_start_edge = start_edge[first];
    note_latency(first + 1);
    previous_start_edge = start_edge[first + 1];
    check_state(first + 1);
  endtask

  task automatic send_spaced(input int record);
    while (core_cycle < previous_start_edge + 1300)
      @(posedge core_clk);
    send_record(record);
    wait_outcome(record);
    note_latency(record);
    previous_start_edge = start_edge[record];
    check_state(record);
  endtask

  task automatic run_track_gaps();
    acquire_record(0);
    previous_start_edge = start_edge[0];

    // Gaps of 0, 1 and 2 cycles
    send_pair(1, 0);
    send_pair(3, 1);
    send_pair(5, 2);

    // Long gaps
    send_spaced(7);
    drive_idle(3000);
    send_spaced(8);

    // Starts 200 cycles apart, so the second block waits for the first update.
    send_pair(9, 200 - BEATS);
    send_spaced(11);

    $display("FIGURE track_latency_cycles %0d", latency_worst);
  endtask

  // ===========================================================================
  // Run: edges
  // ===========================================================================

  task automatic run_edges();
    int zoom_passes = (16 + lanes - 1) / lanes;

    // Peak in the last coarse pass
    acquire_record(0);
    disable_engine();
    check_record_image(0);
    check_read(ESTIMATE_ADDRESS, record_word(0, WORD_ESTIMATE), "ESTIMATE after ENABLE was cleared");
    check_read(STATUS_ADDRESS, 32'h0, "STATUS after ENABLE was cleared");

    // The same block again, disabled in the middle of the sidelobe read-back.
    // The coarse words are rewritten with the same metrics, so the image
    // stays that of the first acquisition wherever the abort falls.
    enable_engine();
    send_record(1);
    while (core_cycle < last_edge[1] + longint'(latency(0) - zoom_passes * 1024 + READBACK_DELAY))
      @(posedge core_clk);
    disable_engine();
    check_state(1);
    check_record_image(0);

    // Peak in the first coarse pass
    enable_engine();
    acquire_record(2);
    send_record(3);
    finish_record(3);
    disable_engine();
    check_record_image(2);
  endtask

  // ===========================================================================
  // Run: fullscale
  // ===========================================================================

  task automatic run_fullscale();
    // Full scale at the reset shift
    acquire_record(0);
    send_record(1);
    finish_record(1);
    disable_engine();
    check_record_image(0);

    // Saturating shifts, one setting each
    for (int record = 2; record < record_count; record++) begin
      apply_setup(int'(record_word(record, WORD_SETUP)), 1'b1);
      acquire_record(record);
      disable_engine();
      if (record_word(record, WORD_IMAGE) != 32'hFFFF_FFFF)
        check_record_image(record);
    end
  endtask

  // ===========================================================================
  // Run: capture
  // ===========================================================================

  task automatic run_capture();
    // Beats without start
    stage = "beats without start";
    send_record(0);
    drive_idle(6);

    // Starts on consecutive cycles give capture errors on consecutive cycles.
    send_record(1, 1'b1);
    send_record(2, 1'b1);

    // Long gapped block
    expect_record(3);
    stage = "long gapped block";
    send_beats(3, 0, 64, 1'b1);
    drive_idle(300);
    send_beats(3, 64, BEATS - 64, 1'b1);
    send_extra(3);
    drive_idle(1);
    check_state(2);

    // Blocks during acquisition
    stage = "blocks during acquisition";
    wait_cycles(2000);
    send_record(4, 1'b1);
    send_record(5, 1'b1);
    send_record(6, 1'b1);
    send_record(7, 1'b1);
    send_record(8);
    check_state(2);

    wait_outcome(3);
    check_state(3);

    // Gapped tracking block
    stage = "gapped tracking block";
    expect_record(9);
    send_beats(9, 0, 40, 1'b1);
    drive_idle(1000);
    send_beats(9, 40, BEATS - 40, 1'b1);
    drive_idle(1);
    finish_record(9);
  endtask

  // ===========================================================================
  // Run: core_reset
  // ===========================================================================

  bit traffic_on = 1'b0;
  bit traffic_done = 1'b1;

  task automatic status_traffic();
    logic [31:0] status;
    logic [1:0]  response;
    traffic_done = 1'b0;
    while (traffic_on) begin
      reg_read(STATUS_ADDRESS, status, response);
      if (response !== OKAY || status[0] !== 1'b0)
        fail($sformatf("STATUS during acquisition traffic: %h response %b", status, response));
    end
    traffic_done = 1'b1;
  endtask

  // The core leaves reset at the fifth core edge after core_rst_n is first
  // sampled high. A start beat at the edge before must be ignored, and a block
  // whose first beat falls on that fifth edge must be taken.
  task automatic start_after_core_reset(input int record);
    int pool = int'(record_word(record, WORD_POOL));
    drive_idle(3);
    drive_beat(~block_beats[pool * BEATS], 1'b1);
    send_record(record);
  endtask

  task automatic run_core_reset();
    logic [31:0] data;
    logic [1:0]  response;
    logic [1:0]  write_response;

    // Lock and one update
    acquire_record(0);
    send_record(1);
    finish_record(1);

    // Locked and idle, so the root gates are closed when the reset comes.
    stage = "core reset while locked and idle";
    drive_idle(400);
    pulse_core_reset(1'b1, 1);
    axi_transfer(1'b1, IRQ_ENABLE_ADDRESS, 32'h0000_001B, 4'hF, write_response,
                 1'b1, IRQ_ENABLE_ADDRESS, data, response, 1'b1);
    if (write_response !== OKAY || response !== OKAY || data !== 32'h0000_001B)
      fail($sformatf("access right after the core reset: write %b, read %b data %h", write_response, response, data));
    settle_core_reset();
    check_write(IRQ_ENABLE_ADDRESS, {27'h0, ALL_EVENTS});
    check_state(2);

    // Mid-acquisition, with STATUS reads in flight, at the other AXI phase.
    stage = "core reset during acquisition";
    send_record(2);
    wait_cycles(3000);
    traffic_on = 1'b1;
    fork
      status_traffic();
    join_none
    wait_cycles(40);
    pulse_core_reset(1'b0, 1);
    fork
      begin
        wait_cycles(40);
        traffic_on = 1'b0;
        wait (traffic_done);
        settle_core_reset();
        check_state(2);
      end
      start_after_core_reset(3);
    join

    // Fresh acquisition of the block that started as the reset ended
    finish_record(3);

    // Mid-capture of a tracking block, with a two-cycle pulse.
    stage = "core reset during capture";
    expect_record(4);
    fork
      send_beats(4, 0, BEATS);
      begin
        wait_cycles(70);
        pulse_core_reset(1'b1, 2);
      end
    join
    drive_idle(1);
    settle_core_reset();
    check_state(4);

    // Fresh acquisition
    acquire_record(5);

    // A metric window read that meets a core reset ends with either outcome.
    disable_engine();
    stage = "window read against a core reset";
    fork
      reg_read(METRIC_ADDRESS + 12'd8, data, response);
      begin
        @(posedge axi_aclk);
        pulse_core_reset(1'b1, 1);
      end
    join
    if (!((response === OKAY && data === metric_words[2]) || (response === SLVERR && data === 32'h0)))
      fail($sformatf("window read against a core reset: response %b data %h", response, data));
    $display("window read against a core reset: response %b", response);
    settle_core_reset();
    check_read(CONTROL_ADDRESS, control_value, "CONTROL after a core reset");
    check_record_image(0);
  endtask

  // ===========================================================================
  // Run: axi_reset
  // ===========================================================================

  task automatic pulse_axi_reset();
    @(posedge axi_aclk);
    #(period_ns * 0.5);
    lock_fall_allowed = 1'b1;
    axi_aresetn = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
    #(period_ns * 2.0);
    axi_aresetn = 1'b1;
  endtask

  // The reset falls in the cycle in which the slave shows its READY.
  task automatic held_request(input bit write, input logic [11:0] address, input logic [31:0] data);
    int cycles = 0;
    logic [31:0] read_data;
    axi_quiet();
    @(posedge axi_aclk);
    drive_delay();
    if (write) begin
      s_axi_awaddr  = address;
      s_axi_awvalid = 1'b1;
      s_axi_wdata   = data;
      s_axi_wstrb   = 4'hF;
      s_axi_wvalid  = 1'b1;
      s_axi_bready  = 1'b1;
    end else begin
      s_axi_araddr  = address;
      s_axi_arvalid = 1'b1;
      s_axi_rready  = 1'b1;
    end
    do begin
      @(posedge axi_aclk);
      drive_delay();
      cycles++;
    end while ((write ? s_axi_awready : s_axi_arready) !== 1'b1 && cycles < 100);
    if (cycles >= 100)
      fail("no READY for the request to hold");
    axi_aresetn = 1'b0;
    #(period_ns * 2.0);
    axi_aresetn = 1'b1;

    cycles = 0;
    do begin
      @(posedge axi_aclk);
      cycles++;
    end while ((write ? s_axi_awready : s_axi_arready) !== 1'b1 && cycles < 100);
    drive_delay();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    cycles = 0;
    do begin
      @(posedge axi_aclk);
      cycles++;
    end while ((write ? s_axi_bvalid : s_axi_rvalid) !== 1'b1 && cycles < 100);
    read_data = s_axi_rdata;
    if (write && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== OKAY))
      fail("write held across an AXI reset got no OKAY response");
    if (!write && (s_axi_rvalid !== 1'b1 || s_axi_rresp !== OKAY || read_data !== 32'h0))
      fail($sformatf("read held across an AXI reset: RVALID %b RRESP %b data %h", s_axi_rvalid, s_axi_rresp, read_data));
    drive_delay();
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    irq_enable_value = 5'h0;
    control_value = 32'h0;
    reset_expectations();
  endtask

  task automatic check_reset_registers();
    check_read(CONTROL_ADDRESS, 32'h0, "CONTROL after AXI reset");
    check_read(IRQ_STATUS_ADDRESS, 32'h0, "IRQ_STATUS after AXI reset");
    check_read(REQUANT_SHIFT_ADDRESS, 32'h8, "REQUANT_SHIFT after AXI reset");
    check_read(SIDELOBE_WINDOW_ADDRESS, 32'h2, "SIDELOBE_WINDOW after AXI reset");
    check_read(LOCK_RATIO_ADDRESS, 32'h40, "LOCK_RATIO after AXI reset");
    check_read(MIN_METRIC_ADDRESS, 32'h0010_0000, "MIN_METRIC after AXI reset");
    check_read(TRACK_MIN_ADDRESS, 32'h0010_0000, "TRACK_MIN after AXI reset");
    for (int event_index = 0; event_index < 5; event_index++)
      check_read(EVENT_COUNT_ADDRESS + 12'(4 * event_index), 32'h0, "EVENT_COUNT after AXI reset");
  endtask

  task automatic run_axi_reset();
    logic [31:0] data;
    logic [1:0]  response;
    logic [1:0]  write_response;
    int cycles;

    // Lock and one update
    acquire_record(0);
    send_record(1);
    finish_record(1);

    // A write response pending and a read waiting when the pulse comes.
    stage = "AXI reset with a response pending";
    expect_record(2);
    fork
      send_beats(2, 0, BEATS);
      begin
        wait_cycles(60);
        axi_quiet();
        @(posedge axi_aclk);
        drive_delay();
        s_axi_awaddr  = SIDELOBE_WINDOW_ADDRESS;
        s_axi_awvalid = 1'b1;
        s_axi_wdata   = 32'h0000_0033;
        s_axi_wstrb   = 4'hF;
        s_axi_wvalid  = 1'b1;
        s_axi_bready  = 1'b0;
        cycles = 0;
        do begin
          @(posedge axi_aclk);
          cycles++;
        end while (s_axi_awready !== 1'b1 && cycles < 100);
        drive_delay();
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        s_axi_araddr  = STATUS_ADDRESS;
        s_axi_arvalid = 1'b1;
        s_axi_rready  = 1'b0;
        cycles = 0;
        do begin
          @(posedge axi_aclk);
          cycles++;
        end while (s_axi_bvalid !== 1'b1 && cycles < 100);
        if (s_axi_bvalid !== 1'b1)
          fail("no write response to hold pending");
        repeat (3) @(posedge axi_aclk);
        pulse_axi_reset();
        reset_expectations();

        // Write and read together, raised as the reset is released.
        axi_transfer(1'b1, IRQ_ENABLE_ADDRESS, 32'h0000_001F, 4'hF, write_response,
                     1'b1, IRQ_ENABLE_ADDRESS, data, response, 1'b1);
        if (write_response !== OKAY || response !== OKAY || data !== 32'h0000_001F)
          fail($sformatf("access right after the AXI reset: write %b, read %b data %h", write_response, response, data));
      end
    join
    drive_idle(1);
    irq_enable_value = ALL_EVENTS;
    control_value = 32'h0;
    wait_cycles(20);
    if (est_lock !== 1'b0)
      fail("est_lock still high after the AXI reset");
    lock_fall_allowed = 1'b0;
    check_reset_registers();

    // A one-cycle pulse that falls while AWREADY or ARREADY is high must not
    // complete the handshake; the held request is taken once after the release.
    stage = "write held across an AXI reset";
    held_request(1'b1, LOCK_RATIO_ADDRESS, 32'h0000_0055);
    check_read(LOCK_RATIO_ADDRESS, 32'h55, "LOCK_RATIO written across the AXI reset");
    stage = "read held across an AXI reset";
    check_write(IRQ_ENABLE_ADDRESS, {27'h0, ALL_EVENTS});
    held_request(1'b0, IRQ_ENABLE_ADDRESS, 32'h0);
    check_read(IRQ_ENABLE_ADDRESS, 32'h0, "IRQ_ENABLE after the third AXI reset");
    check_write(IRQ_ENABLE_ADDRESS, {27'h0, ALL_EVENTS});
    check_read(IRQ_STATUS_ADDRESS, 32'h0, "IRQ_STATUS after the AXI resets");

    // Fresh acquisition on the retained replica

    apply_setup(int'(record_word(3, WORD_SETUP)), 1'b1);
    acquire_record(3);
    send_record(4);
    finish_record(4);
  endtask

  // ===========================================================================
  // Run: registers
  // ===========================================================================

  task automatic check_register(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                input logic [31:0] expected, input string what);
    check_write(address, data, strobe);
    check_read(address, expected, what);
  endtask

  function automatic logic [31:0] test_pattern(input int word);
    return 32'(word) * 32'h9E37_79B9 ^ 32'h5A5A_0F0F;
  endfunction

  // A write of 1 to IRQ_STATUS bit 4, or a read of EVENT_COUNT_4, raised
  // after an AXI edge, with a start beat that raises a capture error lead
  // core cycles later. The pins are driven here so that both keep their
  // cycle.
  task automatic meet_capture_error(input bit clear, input int lead, output logic [31:0] data);
    axi_quiet();
    @(posedge axi_aclk);
    fork
      begin
        repeat (4 + lead) @(posedge core_clk);
        drive_delay();
        sym_valid = 1'b1;
        sym_start = 1'b1;
        sym_data  = 192'h0;
        @(posedge core_clk);
        drive_delay();
        sym_valid = 1'b0;
        sym_start = 1'b0;
      end
      begin
        repeat (2) @(posedge axi_aclk);
        drive_delay();
        if (clear) begin
          s_axi_awaddr  = IRQ_STATUS_ADDRESS;
          s_axi_wdata   = 32'h0000_0010;
          s_axi_wstrb   = 4'hF;
          s_axi_awvalid = 1'b1;
          s_axi_wvalid  = 1'b1;
          s_axi_bready  = 1'b1;
        end else begin
          s_axi_araddr  = EVENT_COUNT_ADDRESS + 12'h10;
          s_axi_arvalid = 1'b1;
          s_axi_rready  = 1'b1;
        end
        do @(posedge axi_aclk); while ((clear ? s_axi_awready : s_axi_arready) !== 1'b1);
        drive_delay();
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        s_axi_arvalid = 1'b0;
        do @(posedge axi_aclk); while ((clear ? s_axi_bvalid : s_axi_rvalid) !== 1'b1);
        data = clear ? 32'(s_axi_bresp) : s_axi_rdata;
        drive_delay();
        s_axi_bready = 1'b0;
        s_axi_rready = 1'b0;
      end
    join
  endtask

  // Over the leads, an event that the read still misses must also survive
  // the clear, since both see it in the same cycle. The two rules meet at
  // the lead where the event lands in the cycle of the access.
  task automatic run_meeting_events();
    localparam int FIRST_LEAD = -4;
    localparam int LEADS = 8;
    bit          survived [LEADS];
    bit          missed [LEADS];
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0]  response;
    logic [15:0] old_count;

    stage = "events meeting a clear or a read";
    drive_beat(192'h0, 1'b1);
    drive_idle(1);
    for (int index = 0; index < LEADS; index++) begin
      drive_beat(192'h0, 1'b1);
      drive_idle(12);
      expected_counts[EVENT_CAPTURE_ERROR]++;
      meet_capture_error(1'b1, FIRST_LEAD + index, data);
      expected_counts[EVENT_CAPTURE_ERROR]++;
      if (data[1:0] !== OKAY)
        fail($sformatf("IRQ_STATUS clear at lead %0d: response %b", FIRST_LEAD + index, data[1:0]));
      reg_read(IRQ_STATUS_ADDRESS, status, response);
      survived[index] = status[EVENT_CAPTURE_ERROR];

      old_count = expected_counts[EVENT_CAPTURE_ERROR];
      meet_capture_error(1'b0, FIRST_LEAD + index, data);
      expected_counts[EVENT_CAPTURE_ERROR]++;
      if (data !== {16'h0, old_count} && data !== {16'h0, old_count + 16'd1})
        fail($sformatf("EVENT_COUNT_4 read at lead %0d: %0d, expected %0d or %0d", FIRST_LEAD + index, data,
                       old_count, old_count + 16'd1));
      missed[index] = data === {16'h0, old_count};
      $display("lead %0d: capture error survives the clear %b, missed by the read %b", FIRST_LEAD + index,
               survived[index], missed[index]);
    end

    for (int index = 0; index < LEADS; index++) begin
      if (survived[index] !== missed[index])
        fail($sformatf("lead %0d: capture error survives the clear %b but is missed by the read %b", FIRST_LEAD + index,
                       survived[index], missed[index]));
      if (index > 0 && survived[index - 1] && !survived[index])
        fail($sformatf("lead %0d: an earlier capture error survives the clear and a later one does not", FIRST_LEAD + index));
    end
    if (survived[0] || !survived[LEADS - 1])
      fail("the leads do not reach both sides of the clear");

    expected_status[EVENT_CAPTURE_ERROR] = 1'b1;
    pending_capture_errors = 1;
    check_events();
    clear_events();
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [1:0]  response;
    logic [1:0]  write_response;

    stage = "reset values";
    check_read(CONTROL_ADDRESS, 32'h0, "CONTROL");
    check_read(STATUS_ADDRESS, 32'h0, "STATUS");
    check_read(IRQ_STATUS_ADDRESS, 32'h0, "IRQ_STATUS");
    check_read(IRQ_ENABLE_ADDRESS, 32'h0, "IRQ_ENABLE");
    check_read(REQUANT_SHIFT_ADDRESS, 32'h8, "REQUANT_SHIFT");
    check_read(SIDELOBE_WINDOW_ADDRESS, 32'h2, "SIDELOBE_WINDOW");
    check_read(LOCK_RATIO_ADDRESS, 32'h40, "LOCK_RATIO");
    check_read(MIN_METRIC_ADDRESS, 32'h0010_0000, "MIN_METRIC");
    check_read(TRACK_MIN_ADDRESS, 32'h0010_0000, "TRACK_MIN");
    check_read(ESTIMATE_ADDRESS, 32'h0, "ESTIMATE");
    check_read(PEAK_ADDRESS, 32'h0, "PEAK");
    check_read(PEAK_METRIC_ADDRESS, 32'h0, "PEAK_METRIC");
    check_read(SIDELOBE_METRIC_ADDRESS, 32'h0, "SIDELOBE_METRIC");
    check_read(TRACK_MAGNITUDE_ADDRESS, 32'h0, "TRACK_MAGNITUDE");
    for (int event_index = 0; event_index < 5; event_index++)
      check_read(EVENT_COUNT_ADDRESS + 12'(4 * event_index), 32'h0, "EVENT_COUNT");

    stage = "unmapped and read-only addresses";
    check_write(12'h03C, 32'hFFFF_FFFF);
    check_read(12'h03C, 32'h0, "unmapped 0x03C");
    check_write(12'h054, 32'hFFFF_FFFF);
    check_read(12'h054, 32'h0, "unmapped 0x054");
    check_write(12'h3FC, 32'hFFFF_FFFF);
    check_read(12'h3FC, 32'h0, "unmapped 0x3FC");
    check_register(ID_ADDRESS, 32'h0, 4'hF, {16'h464F, 8'(lanes), 8'h01}, "ID after a write");
    check_register(STATUS_ADDRESS, 32'hFFFF_FFFF, 4'hF, 32'h0, "STATUS after a write");
    check_register(ESTIMATE_ADDRESS, 32'hFFFF_FFFF, 4'hF, 32'h0, "ESTIMATE after a write");
    check_register(PEAK_METRIC_ADDRESS, 32'hFFFF_FFFF, 4'hF, 32'h0, "PEAK_METRIC after a write");
    check_register(EVENT_COUNT_ADDRESS + 12'd8, 32'hFFFF_FFFF, 4'hF, 32'h0, "EVENT_COUNT_2 after a write");
    check_read(ID_ADDRESS | 12'h3, {16'h464F, 8'(lanes), 8'h01}, "ID with address bits [1:0] set");

    stage = "read-write registers";
    check_register(CONTROL_ADDRESS, 32'hFFFF_FFFE, 4'hF, 32'h32, "CONTROL fields");
    check_register(CONTROL_ADDRESS, 32'h0, 4'hF, 32'h0, "CONTROL cleared");
    check_register(IRQ_ENABLE_ADDRESS, 32'hFFFF_FFFF, 4'hF, 32'h1F, "IRQ_ENABLE fields");
    check_register(IRQ_ENABLE_ADDRESS, 32'h0000_000A, 4'hF, 32'h0A, "IRQ_ENABLE pattern");
    check_register(REQUANT_SHIFT_ADDRESS, 32'h5, 4'hF, 32'h5, "REQUANT_SHIFT 5");
    check_register(REQUANT_SHIFT_ADDRESS, 32'h9, 4'hF, 32'h8, "REQUANT_SHIFT 9 stores 8");
    check_register(REQUANT_SHIFT_ADDRESS, 32'h0, 4'hF, 32'h0, "REQUANT_SHIFT 0");
    check_register(REQUANT_SHIFT_ADDRESS, 32'hF, 4'hF, 32'h8, "REQUANT_SHIFT 15 stores 8");
    check_register(SIDELOBE_WINDOW_ADDRESS, 32'hFFFF_FFFF, 4'hF, 32'hFF, "SIDELOBE_WINDOW fields");
    check_register(SIDELOBE_WINDOW_ADDRESS, 32'h0, 4'hF, 32'h0, "SIDELOBE_WINDOW cleared");
    check_register(LOCK_RATIO_ADDRESS, 32'hFFFF_FF5A, 4'hF, 32'h5A, "LOCK_RATIO fields");
    check_register(MIN_METRIC_ADDRESS, 32'hA5A5_5A5A, 4'hF, 32'hA5A5_5A5A, "MIN_METRIC pattern");
    check_register(TRACK_MIN_ADDRESS, 32'h5A5A_A5A5, 4'hF, 32'h5A5A_A5A5, "TRACK_MIN pattern");

    stage = "byte strobes";
    check_register(MIN_METRIC_ADDRESS, 32'h1122_3344, 4'hF, 32'h1122_3344, "MIN_METRIC full write");
    check_register(MIN_METRIC_ADDRESS, 32'hAABB_CCDD, 4'b0101, 32'h11BB_33DD, "MIN_METRIC bytes 0 and 2");
    check_register(MIN_METRIC_ADDRESS, 32'hEEFF_0099, 4'b1010, 32'hEEBB_00DD, "MIN_METRIC bytes 1 and 3");
    check_register(TRACK_MIN_ADDRESS, 32'h0102_0304, 4'b1000, 32'h015A_A5A5, "TRACK_MIN byte 3");
    check_register(CONTROL_ADDRESS, 32'h0000_0033, 4'b0000, 32'h0, "CONTROL without strobes");
    check_register(REQUANT_SHIFT_ADDRESS, 32'h0000_0007, 4'b1110, 32'h8, "REQUANT_SHIFT without byte 0");
    check_register(SIDELOBE_WINDOW_ADDRESS, 32'h0000_0011, 4'b0001, 32'h11, "SIDELOBE_WINDOW byte 0");
    check_write(REQUANT_SHIFT_ADDRESS | 12'h2, 32'h0000_0006);
    check_read(REQUANT_SHIFT_ADDRESS, 32'h6, "REQUANT_SHIFT written with address bits [1:0] set");

    stage = "write and read of one register in one cycle";
    axi_transfer(1'b1, LOCK_RATIO_ADDRESS, 32'h0000_0077, 4'hF, write_response, 1'b1, LOCK_RATIO_ADDRESS, data, response);
    if (write_response !== OKAY || response !== OKAY || data !== 32'h77)
      fail($sformatf("LOCK_RATIO write and read together: %b %b %h", write_response, response, data));

    stage = "replica window";
    for (int word = 0; word < 256; word++)
      check_write(REPLICA_ADDRESS + 12'(4 * word), test_pattern(word));
    for (int word = 0; word < 256; word++)
      check_read(REPLICA_ADDRESS + 12'(4 * word), test_pattern(word), $sformatf("replica word %0d", word));
    check_write(REPLICA_ADDRESS + 12'h10, 32'h1234_5678, 4'b0111, SLVERR);
    check_write(REPLICA_ADDRESS + 12'h14, 32'h1234_5678, 4'b0000, SLVERR);
    check_read(REPLICA_ADDRESS + 12'h10, test_pattern(4), "replica word 4 after a partial write");
    check_read(REPLICA_ADDRESS + 12'h14, test_pattern(5), "replica word 5 after a write without strobes");
    axi_transfer(1'b1, REPLICA_ADDRESS + 12'h20, 32'hCAFE_F00D, 4'hF, write_response, 1'b1, REPLICA_ADDRESS + 12'h20, data, response);
    if (write_response !== OKAY || response !== OKAY || data !== 32'hCAFE_F00D)
      fail($sformatf("replica write and read together: %b %b %h", write_response, response, data));
    check_read(REPLICA_ADDRESS + 12'h23, 32'hCAFE_F00D, "replica word 8 with address bits [1:0] set");
    check_write(METRIC_ADDRESS, 32'h0, 4'hF, SLVERR);
    check_write(METRIC_ADDRESS + 12'h7FC, 32'h0, 4'hF, SLVERR);
    load_replica();
    check_read(REPLICA_ADDRESS + 12'h204, replica_words[129], "replica word 129");

    stage = "acquisition";
    reset_expectations();
    apply_setup(int'(record_word(0, WORD_SETUP)), 1'b1);
    check_read(CONTROL_ADDRESS, control_value, "CONTROL with ENABLE");
    check_read(REQUANT_SHIFT_ADDRESS, setup_words[1], "REQUANT_SHIFT of the setup");

    // ENABLE alone closes the windows, also while the engine waits for a block.
    stage = "windows while enabled and waiting";
    check_read(STATUS_ADDRESS, 32'h0, "STATUS while waiting for a block");
    check_read(REPLICA_ADDRESS + 12'h4, 32'h0, "replica read while enabled", 32'hFFFF_FFFF, SLVERR);
    check_read(METRIC_ADDRESS + 12'hC, 32'h0, "metric read while enabled", 32'hFFFF_FFFF, SLVERR);
    check_write(REPLICA_ADDRESS + 12'hC, 32'hDEAD_BEEF, 4'hF, SLVERR);
    run_meeting_events();
    send_record(0);
    wait_cycles(200);

    // Windows refuse access while the engine runs.
    stage = "windows while the engine runs";
    check_read(STATUS_ADDRESS, STATUS_BUSY, "STATUS during acquisition");
    check_read(REPLICA_ADDRESS + 12'h4, 32'h0, "replica read while enabled", 32'hFFFF_FFFF, SLVERR);
    check_read(METRIC_ADDRESS + 12'h8, 32'h0, "metric read while enabled", 32'hFFFF_FFFF, SLVERR);
    check_write(REPLICA_ADDRESS + 12'h8, 32'hDEAD_BEEF, 4'hF, SLVERR);
    check_write(METRIC_ADDRESS + 12'h8, 32'hDEAD_BEEF, 4'hF, SLVERR);

    wait_outcome(0);
    stage = "interrupt masking";
    wait_cycles(16);
    check_events();
    check_results(0);
    check_write(IRQ_STATUS_ADDRESS, 32'h1);
    expected_status[EVENT_ESTIMATE] = 1'b0;
    check_read(IRQ_STATUS_ADDRESS, {27'h0, expected_status}, "IRQ_STATUS after clearing bit 0");
    repeat (3) @(posedge axi_aclk);
    if (irq !== 1'b1)
      fail("irq low with LOCK_GAINED pending and enabled");
    check_write(IRQ_ENABLE_ADDRESS, 32'h1);
    irq_enable_value = 5'h01;
    repeat (3) @(posedge axi_aclk);
    if (irq !== 1'b0)
      fail("irq high with LOCK_GAINED masked");
    check_write(IRQ_ENABLE_ADDRESS, {27'h0, ALL_EVENTS});
    irq_enable_value = ALL_EVENTS;
    repeat (3) @(posedge axi_aclk);
    if (irq !== 1'b1)
      fail("irq low after LOCK_GAINED was enabled again");
    clear_events();

    send_record(1);
    finish_record(1);
    disable_engine();
    check_record_image(0);
    check_read(REPLICA_ADDRESS + 12'h8, replica_words[2], "replica word 2 after the refused write");
  endtask

  // ===========================================================================
  // Run: lock_loss
  // ===========================================================================

  task automatic run_lock_loss();
    logic [31:0] frequency;
    logic [31:0] correction;

    // Two carriers fail the ratio, and the next block is acquired.
    stage = "failed acquisition";
    acquire_record(0);
    acquire_record(1);
    send_record(2);
    finish_record(2);

    // The jump turns every segment by three quarters, which unwraps as a quarter back.
    stage = "carrier jump";
    send_record(3);
    finish_record(3);
    frequency = record_word(3, WORD_FREQUENCY);
    correction = record_word(3, WORD_CORRECTION);
    $display("carrier jump: magnitude %0d below TRACK_MIN %0d; the slope alone would have moved the estimate from %0d to %0d, away from %0d",
             record_word(3, WORD_MAGNITUDE), setup_words[5], $signed(frequency), $signed(frequency) + $signed(correction),
             $signed(record_word(3, WORD_TRUE)));

    // Re-acquisition at the new offset
    acquire_record(4);
    send_record(5);
    finish_record(5);
  endtask

  // ===========================================================================
  // Run: backlog
  // ===========================================================================

  task automatic run_backlog();
    // Blocks that complete during acquisition are still fresh at the decision.
    send_record(0);
    wait_cycles(3000);
    send_record(1);
    wait_cycles(3000);
    send_record(2);
    wait_outcome(0);
    check_state(0);
    previous_start_edge = start_edge[2];
    stage = "first block after the decision";
    send_record(3);
    wait_outcome(3);
    note_latency(3);
    previous_start_edge = start_edge[3];
    check_state(3);
    send_spaced(4);

    // A block that starts during acquisition and ends after the decision is used.
    disable_engine();
    enable_engine();
    send_record(5);
    wait_cycles(3000);
    stage = "block across the decision";
    expect_record(6);
    send_beats(6, 0, 64);
    drive_idle(1);
    wait_outcome(5);
    fork
      begin
        send_beats(6, 64, BEATS - 64);
        drive_idle(1);
      end
      check_state(5);
    join
    previous_start_edge = start_edge[5];
    wait_outcome(6);
    note_latency(6);
    previous_start_edge = start_edge[6];
    check_state(6);
    send_spaced(7);

    // The waiting block lies in the bank of the spaced block in the first
    // round and in the other bank in the second.
    send_bank_round(8, 7, 1'b1);
    send_bank_round(12, 7, 1'b0);
  endtask

  // A round starts with a spaced block and a second one right behind it.
  // With behind set, a third block arrives during the pass of the second.
  // The last block starts after the pass before it has released its bank
  // but before the waiting block is taken. The waiting block is the newest
  // complete one and must survive that start. The reference record gives
  // the tracking latency of a spaced block.
  task automatic send_bank_round(input int record, input int reference, input bit behind);
    int     waiting = behind ? record + 2 : record + 1;
    longint pass_start;
    while (core_cycle < previous_start_edge + TRACKING_SPACING + 100)
      @(posedge core_clk);
    send_record(record, 1'b1);
    send_record(record + 1);
    stage = $sformatf("bank round from record %0d", record);
    if (behind) begin
      wait_outcome(record);
      note_latency(record);
      check_state(record);
      send_record(waiting);
      pass_start = strobe_edge[record];
    end else begin
      pass_start = last_edge[record];
    end
    while (core_cycle < pass_start + longint'(latency(reference) - RELEASE_LEAD))
      @(posedge core_clk);
    send_record(waiting + 1);
    for (int next = behind ? record + 1 : record; next <= waiting + 1; next++) begin
      wait_outcome(next);
      if (next == record)
        note_latency(next);
      check_state(next);
    end
    previous_start_edge = start_edge[waiting + 1];
  endtask

  // ===========================================================================
  // Run: idle
  // ===========================================================================

  task automatic run_idle();
    // Lock and one update
    acquire_record(0);
    previous_start_edge = start_edge[0];
    send_spaced(1);

    // Locked with no symbols
    stage = "idle";
    wait_cycles(200);
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    wait_cycles(2300);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    if (est_lock !== 1'b1)
      fail("lock lost while idle");

    // First block after the idle gap
    send_spaced(2);
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  bit run_go = 1'b0;
  bit run_done = 1'b0;

  initial begin
    core_rst_n    = 1'b0;
    axi_aresetn   = 1'b0;
    sym_valid     = 1'b0;
    sym_start     = 1'b0;
    sym_data      = 192'h0;
    s_axi_awaddr  = 12'h0;
    s_axi_awprot  = 3'h0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata   = 32'h0;
    s_axi_wstrb   = 4'h0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_araddr  = 12'h0;
    s_axi_arprot  = 3'h0;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = 16'h0;
    foreach (expected_counts[i]) expected_counts[i] = 16'h0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("lanes=%d", lanes));
    $display("run %s, core clock period %f ns", test_name, period_ns);

    case (test_name)
      "workload", "track_gaps", "edges", "fullscale", "capture", "core_reset", "axi_reset",
      "lock_loss", "backlog", "idle":
        start_run(test_name);
      "registers":
        start_run(test_name, 1'b0);
      default:
        fail({"unknown run ", test_name});
    endcase

    run_go = 1'b1;
    wait (run_done);
    stage = "end";
    wait_cycles(50);
    finish_run();
  end

  // Each run has its own process, which keeps the compiled bench small.

  initial begin
    wait (run_go);
    case (test_name)
      "workload", "track_gaps", "edges", "fullscale", "capture", "core_reset", "axi_reset",
      "registers", "lock_loss", "backlog", "idle": ;
      default: run_done = 1'b1;
    endcase
  end

  initial begin wait (run_go); if (test_name == "workload")   begin run_workload();   run_done = 1'b1; end end
  initial begin wait (run_go); if (test_name == "track_gaps") begin run_track_gaps(); run_done = 1'b1; end end
  initial begin wait (run_go); if (test_name == "edges")      begin run_edges();      run_done = 1'b1; end end
  initial begin wait (run_go); if (test_name == "fullscale")  begin run_fullscale();  run_done = 1'b1; end end
  initial begin wait (run_go); if (test_name == "capture")    begin run_capture();    run_done = 1'b1; end end
  initial begin wait (run_go); if (test_name == "core_reset") begin run_core_reset(); run_done = 1'b1; end end
  initial begin wait (run_go); if (test_name == "axi_reset")  begin run_axi_reset();  run_done = 1'b1; end end
  initial begin wait (run_go); if (test_name == "registers")  begin run_registers();  run_done = 1'b1; end end
  initial begin wait (run_go); if (test_name == "lock_loss")  begin run_lock_loss();  run_done = 1'b1; end end
  initial begin wait (run_go); if (test_name == "backlog")    begin run_backlog();    run_done = 1'b1; end end
  initial begin wait (run_go); if (test_name == "idle")       begin run_idle();       run_done = 1'b1; end end

endmodule
