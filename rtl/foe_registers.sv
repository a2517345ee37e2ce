// ============================================================================
// foe_registers.sv
// AXI4-Lite register file and memory windows
// ============================================================================

module foe_registers #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq,

  output logic        cfg_enable,
  output logic        cfg_sequence,
  output logic [1:0]  cfg_gain,
  output logic [3:0]  cfg_shift,
  output logic [7:0]  cfg_window,
  output logic [7:0]  cfg_ratio,
  output logic [31:0] cfg_min_metric,
  output logic [31:0] cfg_track_min,

  input  logic        core_reset,
  input  logic        core_busy,
  input  logic        core_tracking,
  input  logic        core_locked,
  input  logic [23:0] core_estimate,
  input  logic [7:0]  core_peak_coarse,
  input  logic [3:0]  core_peak_zoom,
  input  logic [31:0] core_peak_metric,
  input  logic [31:0] core_sidelobe_metric,
  input  logic [31:0] core_track_magnitude,
  input  logic [9:0]  core_event_count,

  output logic        win_request,
  output logic        win_metric,
  output logic        win_write,
  output logic [8:0]  win_address,
  output logic [31:0] win_write_data,
  input  logic        win_done,
  input  logic [31:0] win_read_data
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [7:0] WORD_ID              = 8'h00;
  localparam logic [7:0] WORD_CONTROL         = 8'h01;
  localparam logic [7:0] WORD_STATUS          = 8'h02;
  localparam logic [7:0] WORD_IRQ_STATUS      = 8'h03;
  localparam logic [7:0] WORD_IRQ_ENABLE      = 8'h04;
  localparam logic [7:0] WORD_REQUANT_SHIFT   = 8'h05;
  localparam logic [7:0] WORD_SIDELOBE_WINDOW = 8'h06;
  localparam logic [7:0] WORD_LOCK_RATIO      = 8'h07;
  localparam logic [7:0] WORD_MIN_METRIC      = 8'h08;
  localparam logic [7:0] WORD_TRACK_MIN       = 8'h09;
  localparam logic [7:0] WORD_ESTIMATE        = 8'h0A;
  localparam logic [7:0] WORD_PEAK            = 8'h0B;
  localparam logic [7:0] WORD_PEAK_METRIC     = 8'h0C;
  localparam logic [7:0] WORD_SIDELOBE_METRIC = 8'h0D;
  localparam logic [7:0] WORD_TRACK_MAGNITUDE = 8'h0E;
  localparam logic [7:0] WORD_EVENT_COUNT_0   = 8'h10;
  localparam logic [7:0] WORD_EVENT_COUNT_1   = 8'h11;
  localparam logic [7:0] WORD_EVENT_COUNT_2   = 8'h12;
  localparam logic [7:0] WORD_EVENT_COUNT_3   = 8'h13;
  localparam logic [7:0] WORD_EVENT_COUNT_4   = 8'h14;

  localparam int EVENTS = 5;

  localparam logic [1:0] RESPONSE_OKAY   = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  localparam logic [31:0] IDENTITY = {16'h464F, 8'(LANES), 8'h01};

  typedef enum logic [2:0] {
    IDLE,
    ACCEPT,
    EXECUTE,
    WINDOW,
    RESPOND
  } state_t;

  state_t       state;
  logic         awready;
  logic         wready;
  logic         arready;
  logic         bvalid;
  logic         rvalid;
  logic [1:0]   response;
  logic [31:0]  read_data;

  logic         access_write;
  logic [11:2]  access_address;
  logic [31:0]  access_data;
  logic [3:0]   access_strobe;

  logic         in_register_space;
  logic         in_metric_window;
  logic [7:0]   register_word;
  logic         window_refused;
  logic         register_write;
  logic [31:0]  register_value;
  logic [31:0]  strobe_mask;

  logic [4:0]   irq_status;
  logic [4:0]   irq_enable;
  logic [15:0]  event_counter [EVENTS];
  logic [1:0]   event_copy [EVENTS];
  logic [1:0]   event_delta [EVENTS];
  logic [4:0]   event_seen;
  logic         counts_settling;
  logic         copy_only;
  logic [4:0]   irq_clear;

  logic         config_write;
  logic         config_clk;
  logic [4:0]   counter_write;
  logic [4:0]   counter_clk;

  // --------------------------------------------------------------------------
  // Transfer sequencing
  // --------------------------------------------------------------------------

  assign in_register_space = access_address[11:10] == 2'b00;
  assign in_metric_window  = access_address[11];
  assign register_word     = access_address[9:2];

  // A window is open only to an idle, disabled engine that is out of reset
  always_comb begin
    window_refused = cfg_enable || core_busy || core_reset;
    if (access_write && (in_metric_window || access_strobe != 4'b1111)) begin
      window_refused = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
      response <= RESPONSE_OKAY;
      read_data <= 32'd0;
      access_write <= 1'b0;
      win_request <= 1'b0;
    end else begin
      case (state)

        // Write before read
        IDLE: begin
          if (!core_reset) begin
            if (s_axi_awvalid && s_axi_wvalid) begin
              awready <= 1'b1;
              wready <= 1'b1;
              access_write <= 1'b1;
              state <= ACCEPT;
            end else if (s_axi_arvalid) begin
              arready <= 1'b1;
              access_write <= 1'b0;
              state <= ACCEPT;
            end
          end
        end

        ACCEPT: begin
          awready <= 1'b0;
          wready <= 1'b0;
          arready <= 1'b0;
          state <= EXECUTE;
        end

        EXECUTE: begin
          if (in_register_space) begin
            response <= RESPONSE_OKAY;
            read_data <= register_value;
            bvalid <= access_write;
            rvalid <= !access_write;
            state <= RESPOND;
          end else if (window_refused) begin
            response <= RESPONSE_SLVERR;
            read_data <= 32'd0;
            bvalid <= access_write;
            rvalid <= !access_write;
            state <= RESPOND;
          end else if (!win_done) begin
            win_request <= 1'b1;
            state <= WINDOW;
          end
        end

        // Four-phase handshake with the core
        WINDOW: begin
          if (core_reset) begin
            win_request <= 1'b0;
            response <= RESPONSE_SLVERR;
            read_data <= 32'd0;
            bvalid <= access_write;
            rvalid <= !access_write;
            state <= RESPOND;
          end else if (win_done) begin
            win_request <= 1'b0;
            response <= RESPONSE_OKAY;
            read_data <= win_read_data;
            bvalid <= access_write;
            rvalid <= !access_write;
            state <= RESPOND;
          end
        end

        // Response handshake
        default: begin
          if ((bvalid && s_axi_bready) || (rvalid && s_axi_rready)) begin
            bvalid <= 1'b0;
            rvalid <= 1'b0;
            state <= IDLE;
          end
        end

      endcase
    end
  end

  // Address and data are stable from the valid to the handshake
  always_ff @(posedge clk) begin
    if (state == ACCEPT) begin
      access_address <= access_write ? s_axi_awaddr[11:2] : s_axi_araddr[11:2];
      access_data <= s_axi_wdata;
      access_strobe <= s_axi_wstrb;
    end
  end

  // Handshake outputs fall with the asynchronous AXI reset
  assign s_axi_awready = awready && rst_n;
  assign s_axi_wready  = wready && rst_n;
  assign s_axi_arready = arready && rst_n;
  assign s_axi_bvalid  = bvalid && rst_n;
  assign s_axi_rvalid  = rvalid && rst_n;
  assign s_axi_bresp   = response;
  assign s_axi_rresp   = response;
  assign s_axi_rdata   = read_data;

  // Window request
  assign win_metric     = in_metric_window;
  assign win_write      = access_write;
  assign win_address    = in_metric_window ? access_address[10:2] : {1'b0, access_address[9:2]};
  assign win_write_data = access_data;

  // --------------------------------------------------------------------------
  // Register file
  // --------------------------------------------------------------------------

  assign register_write = state == EXECUTE && access_write && in_register_space;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      strobe_mask[8*b +: 8] = {8{access_strobe[b]}};
    end
  end

  // The settings change only on a register write, so they sit behind a leaf
  // gate that reset also opens.
  assign config_write = !rst_n || register_write;

  foe_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_write),
    .test_enable (test_enable),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
      cfg_sequence <= 1'b0;
      cfg_gain <= 2'd0;
      cfg_shift <= 4'd8;
      cfg_window <= 8'd2;
      cfg_ratio <= 8'h40;
      irq_enable <= 5'd0;
    end else if (register_write && access_strobe[0]) begin
      case (register_word)
        WORD_CONTROL: begin
          cfg_enable <= access_data[0];
          cfg_sequence <= access_data[1];
          cfg_gain <= access_data[5:4];
        end
        WORD_IRQ_ENABLE:      irq_enable <= access_data[4:0];
        WORD_REQUANT_SHIFT:   cfg_shift <= (access_data[3:0] > 4'd8) ? 4'd8 : access_data[3:0];
        WORD_SIDELOBE_WINDOW: cfg_window <= access_data[7:0];
        WORD_LOCK_RATIO:      cfg_ratio <= access_data[7:0];
        default:              ;
      endcase
    end
  end

  // Thresholds take every byte lane
  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      cfg_min_metric <= 32'h0010_0000;
      cfg_track_min <= 32'h0010_0000;
    end else if (register_write) begin
      if (register_word == WORD_MIN_METRIC) begin
        cfg_min_metric <= (cfg_min_metric & ~strobe_mask) | (access_data & strobe_mask);
      end
      if (register_word == WORD_TRACK_MIN) begin
        cfg_track_min <= (cfg_track_min & ~strobe_mask) | (access_data & strobe_mask);
      end
    end
  end

  // Read multiplexer
  always_comb begin
    case (register_word)
      WORD_ID:              register_value = IDENTITY;
      WORD_CONTROL:         register_value = {26'd0, cfg_gain, 2'd0, cfg_sequence, cfg_enable};
      WORD_STATUS:          register_value = {28'd0, core_reset, core_busy, core_tracking, core_locked};
      WORD_IRQ_STATUS:      register_value = {27'd0, irq_status};
      WORD_IRQ_ENABLE:      register_value = {27'd0, irq_enable};
      WORD_REQUANT_SHIFT:   register_value = {28'd0, cfg_shift};
      WORD_SIDELOBE_WINDOW: register_value = {24'd0, cfg_window};
      WORD_LOCK_RATIO:      register_value = {24'd0, cfg_ratio};
      WORD_MIN_METRIC:      register_value = cfg_min_metric;
      WORD_TRACK_MIN:       register_value = cfg_track_min;
      WORD_ESTIMATE:        register_value = {{8{core_estimate[23]}}, core_estimate};
      WORD_PEAK:            register_value = {12'd0, core_peak_zoom, 8'd0, core_peak_coarse};
      WORD_PEAK_METRIC:     register_value = core_peak_metric;
      WORD_SIDELOBE_METRIC: register_value = core_sidelobe_metric;
      WORD_TRACK_MAGNITUDE: register_value = core_track_magnitude;
      WORD_EVENT_COUNT_0:   register_value = {16'd0, event_counter[0]};
      WORD_EVENT_COUNT_1:   register_value = {16'd0, event_counter[1]};
      WORD_EVENT_COUNT_2:   register_value = {16'd0, event_counter[2]};
      WORD_EVENT_COUNT_3:   register_value = {16'd0, event_counter[3]};
      WORD_EVENT_COUNT_4:   register_value = {16'd0, event_counter[4]};
      default:              register_value = 32'd0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Events and interrupt
  // --------------------------------------------------------------------------

  // Counts are only copied during either reset and in the cycle after it, because the core clears its counts in reset.
  // The differences are registered first, so the core's half-cycle path ends at a two-bit subtractor.
  always_ff @(posedge clk) begin
    counts_settling <= !rst_n || core_reset;
    for (int e = 0; e < EVENTS; e++) begin
      event_copy[e] <= core_event_count[2*e +: 2];
    end
  end

  assign copy_only = !rst_n || core_reset || counts_settling;

  always_ff @(posedge clk) begin
    for (int e = 0; e < EVENTS; e++) begin
      event_delta[e] <= copy_only ? 2'd0 : core_event_count[2*e +: 2] - event_copy[e];
    end
  end

  always_comb begin
    for (int e = 0; e < EVENTS; e++) begin
      event_seen[e] = event_delta[e] != 2'd0;
    end
  end

  assign irq_clear = (register_write && register_word == WORD_IRQ_STATUS && access_strobe[0]) ? access_data[4:0] : 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= 5'd0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | event_seen;
      irq <= |(irq_status & irq_enable);
    end
  end

  // Each counter changes only on its events, so it sits behind a leaf gate
  // that reset also opens.
  for (genvar e = 0; e < EVENTS; e++) begin : g_counter
    logic [15:0] count;

    assign counter_write[e] = !rst_n || event_seen[e];
    assign event_counter[e] = count;

    foe_clock_gate u_gate (
      .clk         (clk),
      .enable      (counter_write[e]),
      .test_enable (test_enable),
      .gated_clk   (counter_clk[e])
    );

    always_ff @(posedge counter_clk[e]) begin
      if (!rst_n) begin
        count <= 16'd0;
      end else begin
        count <= count + 16'(event_delta[e]);
      end
    end
  end

endmodule
