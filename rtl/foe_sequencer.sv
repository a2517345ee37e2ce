// ============================================================================
// foe_sequencer.sv
// Acquisition and tracking control, banks, events, windows
// ============================================================================

module foe_sequencer
  import foe_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_enable,
  input  logic             enable,

  // Capture
  input  logic             block_start,
  input  logic             block_complete,
  input  logic             complete_bank,
  input  logic             capture_error,
  output logic             write_bank,

  // Broadcast
  output logic             launch,
  output logic             launch_bank,
  output logic             launch_collect,
  output logic [LANES-1:0] launch_lanes,
  output logic      [23:0] pass_base,
  output logic             pass_zoom,
  input  logic             pass_ending,
  input  logic             broadcast_reading,
  input  logic             broadcast_busy_next,
  input  logic [LANES-1:0] lane_request,

  // Metric
  output logic             acquire_start,
  output logic             zoom_start,
  input  logic             peak_ready,
  input  logic             decision_ready,
  input  logic             locked,
  input  logic       [7:0] peak_coarse,
  input  logic       [3:0] peak_zoom,

  // Refinement
  input  logic             segment_ahead,
  input  logic             segment_done,
  output logic             sample_valid,
  output logic       [3:0] sample_index,
  output logic             acq_load,
  output logic      [23:0] acq_offset,
  output logic             lock_clear,
  input  logic             refine_busy,
  input  logic             track_done,
  input  logic             track_ok,
  input  logic      [31:0] track_magnitude,
  input  logic             est_valid,
  input  logic             est_lock,
  input  logic      [23:0] est_offset,

  // SRAM windows
  input  logic             win_request,
  input  logic             win_metric,
  input  logic             win_half,
  output logic             win_done,
  output logic      [31:0] win_read_data,
  output logic             window_replica_access,
  output logic             window_metric_access,
  input  logic      [31:0] replica_read_data,
  input  logic      [63:0] store_read_data,

  // Root clock gate enables
  output logic             broadcast_clock_enable,
  output logic [LANES-1:0] lane_clock_enable,
  output logic             metric_clock_enable,
  output logic             refine_clock_enable,

  // Status
  output logic             core_busy,
  output logic             core_tracking,
  output logic      [31:0] core_track_magnitude,
  output logic       [9:0] core_event_count
);

  typedef enum logic [2:0] {
    IDLE,
    ACQUIRE_WAIT,
    COARSE,
    PEAK_WAIT,
    ZOOM,
    DECIDE,
    TRACK_WAIT,
    TRACK_PASS
  } engine_state_t;

  typedef enum logic [2:0] {
    COARSE_FIRST,
    COARSE_NEXT,
    ZOOM_FIRST,
    ZOOM_NEXT,
    TRACK
  } launch_kind_t;

  // f(0) = -255 * 4096
  localparam logic [23:0] COARSE_FIRST_BASE = 24'hF0_1000;
  localparam logic [23:0] COARSE_PASS_STEP  = 24'(LANES * COARSE_STEP);
  localparam logic [23:0] ZOOM_PASS_STEP    = 24'(LANES * ZOOM_STEP);
  localparam logic  [8:0] LANE_COUNT        = 9'(LANES);

  engine_state_t state;
  engine_state_t state_next;
  launch_kind_t  launch_kind;

  logic        newest_valid;
  logic        newest_bank;
  logic        fresh;
  logic        engine_reading;
  logic        engine_bank;
  logic        completing_valid;
  logic        completing_bank;
  logic        take_allowed;
  logic        broadcast_idle;

  logic        take;
  logic        release_bank;
  logic        discard;
  logic        launch_next;
  logic        acquire_start_next;
  logic        zoom_start_next;
  logic        acq_load_next;
  logic        lock_clear_next;
  logic        lock_gained;
  logic        lock_lost;
  logic        acquisition_failed;

  logic  [8:0] remaining;
  logic  [8:0] available;
  logic [23:0] coarse_frequency;
  logic [23:0] zoom_first_base;
  logic [23:0] estimate;

  logic  [4:0] events;
  logic        window_latch;
  logic        window_start;

  logic        launch_clk;
  logic        track_magnitude_write;
  logic        track_magnitude_clk;

  // Bank bookkeeping
  // A block completing in this cycle already counts as the newest, so a start
  // in the same cycle never lands on it.
  assign completing_valid = block_complete || newest_valid;
  assign completing_bank  = block_complete ? complete_bank : newest_bank;
  assign write_bank       = engine_reading ? !engine_bank : (completing_valid && !completing_bank);
  assign take_allowed     = fresh && !(block_start && (write_bank == newest_bank));
  assign broadcast_idle   = !broadcast_reading && !launch;

  always_ff @(posedge clk) begin
    if (rst || !enable) begin
      newest_valid   <= 1'b0;
      newest_bank    <= 1'b0;
      fresh          <= 1'b0;
      engine_reading <= 1'b0;
      engine_bank    <= 1'b0;
    end else begin
      if (take) begin
        fresh          <= 1'b0;
        engine_reading <= 1'b1;
        engine_bank    <= newest_bank;
      end
      if (release_bank) begin
        engine_reading <= 1'b0;
      end
      if (discard) begin
        fresh <= 1'b0;
      end
      if (block_complete) begin
        newest_valid <= 1'b1;
        newest_bank  <= complete_bank;
        fresh        <= 1'b1;
      end
      if (block_start && completing_valid && (write_bank == completing_bank)) begin
        newest_valid <= 1'b0;
        fresh        <= 1'b0;
      end
    end
  end

  assign launch_bank = engine_bank;

  // Frequencies
  assign coarse_frequency = {3'b000, peak_coarse, 1'b1, 12'h000} - 24'h10_0000;
  assign zoom_first_base  = coarse_frequency - 24'd7680;
  assign estimate         = coarse_frequency + {10'd0, peak_zoom, 1'b1, 9'd0} - 24'd8192;

  // Engine control
  always_comb begin
    state_next         = state;
    launch_kind        = COARSE_NEXT;
    launch_next        = 1'b0;
    take               = 1'b0;
    release_bank       = 1'b0;
    discard            = 1'b0;
    acquire_start_next = 1'b0;
    zoom_start_next    = 1'b0;
    acq_load_next      = 1'b0;
    lock_gained        = 1'b0;
    lock_lost          = 1'b0;
    acquisition_failed = 1'b0;

    case (state)
      IDLE: begin
        state_next = ACQUIRE_WAIT;
      end

      ACQUIRE_WAIT: begin
        if (take_allowed && broadcast_idle) begin
          take               = 1'b1;
          launch_next        = 1'b1;
          launch_kind        = COARSE_FIRST;
          acquire_start_next = 1'b1;
          state_next         = COARSE;
        end
      end

      COARSE: begin
        if (remaining == 9'd0) begin
          state_next = PEAK_WAIT;
        end else if (pass_ending) begin
          launch_next = 1'b1;
          launch_kind = COARSE_NEXT;
        end
      end

      // The zoom frequencies depend on the coarse peak, so the first zoom
      // pass waits until the last coarse metric has been compared.
      PEAK_WAIT: begin
        if (peak_ready && broadcast_idle) begin
          launch_next     = 1'b1;
          launch_kind     = ZOOM_FIRST;
          zoom_start_next = 1'b1;
          state_next      = ZOOM;
        end
      end

      ZOOM: begin
        if (remaining == 9'd0) begin
          state_next = DECIDE;
        end else if (pass_ending) begin
          launch_next = 1'b1;
          launch_kind = ZOOM_NEXT;
        end
      end

      DECIDE: begin
        if (decision_ready) begin
          release_bank = 1'b1;
          discard      = 1'b1;
          if (locked) begin
            acq_load_next = 1'b1;
            lock_gained   = 1'b1;
            state_next    = TRACK_WAIT;
          end else begin
            acquisition_failed = 1'b1;
            state_next         = ACQUIRE_WAIT;
          end
        end
      end

      TRACK_WAIT: begin
        if (take_allowed && broadcast_idle && !refine_busy) begin
          take        = 1'b1;
          launch_next = 1'b1;
          launch_kind = TRACK;
          state_next  = TRACK_PASS;
        end
      end

      TRACK_PASS: begin
        if (engine_reading && !broadcast_reading && !launch) begin
          release_bank = 1'b1;
        end
        if (track_done) begin
          if (track_ok) begin
            state_next = TRACK_WAIT;
          end else begin
            discard    = 1'b1;
            lock_lost  = 1'b1;
            state_next = ACQUIRE_WAIT;
          end
        end
      end
    endcase

    // Clearing ENABLE abandons the work in hand and raises no event.
    if (!enable) begin
      state_next         = IDLE;
      launch_next        = 1'b0;
      take               = 1'b0;
      acquire_start_next = 1'b0;
      zoom_start_next    = 1'b0;
      acq_load_next      = 1'b0;
      lock_gained        = 1'b0;
      lock_lost          = 1'b0;
      acquisition_failed = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= IDLE;
      launch        <= 1'b0;
      acquire_start <= 1'b0;
      zoom_start    <= 1'b0;
      acq_load      <= 1'b0;
    end else begin
      state         <= state_next;
      launch        <= launch_next;
      acquire_start <= acquire_start_next;
      zoom_start    <= zoom_start_next;
      acq_load      <= acq_load_next;
    end
  end

  // Pass parameters
  always_comb begin
    case (launch_kind)
      COARSE_FIRST: available = 9'd256;
      ZOOM_FIRST:   available = 9'd16;
      TRACK:        available = 9'd1;
      default:      available = remaining;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      remaining <= '0;
    end else if (launch_next) begin
      remaining <= (available > LANE_COUNT) ? available - LANE_COUNT : 9'd0;
    end
  end

  // The pass settings change only at a launch, so they sit behind a leaf gate
  // and take no clock power between launches.
  foe_clock_gate u_launch_gate (
    .clk         (clk),
    .enable      (launch_next),
    .test_enable (test_enable),
    .gated_clk   (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    if (launch_next) begin
      launch_collect <= (launch_kind != TRACK);
      pass_zoom      <= (launch_kind == ZOOM_FIRST) || (launch_kind == ZOOM_NEXT);
      for (int k = 0; k < LANES; k++) begin
        launch_lanes[k] <= (available > 9'(k));
      end
      case (launch_kind)
        COARSE_FIRST: pass_base <= COARSE_FIRST_BASE;
        COARSE_NEXT:  pass_base <= pass_base + COARSE_PASS_STEP;
        ZOOM_FIRST:   pass_base <= zoom_first_base;
        ZOOM_NEXT:    pass_base <= pass_base + ZOOM_PASS_STEP;
        default:      pass_base <= est_offset;
      endcase
    end
  end

  // Estimate after a locked acquisition
  // The peaks hold until the next acquisition starts, so the sum needs no register.
  assign acq_offset = estimate;

  // Tracking samples
  assign sample_valid = segment_done && (state == TRACK_PASS);

  always_ff @(posedge clk) begin
    if (launch_next) begin
      sample_index <= '0;
    end else if (sample_valid) begin
      sample_index <= sample_index + 4'd1;
    end
  end

  assign lock_clear_next = !enable && est_lock && !lock_clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      lock_clear <= 1'b0;
    end else begin
      lock_clear <= lock_clear_next;
    end
  end

  // Root clock gate enables
  // Each enable comes from a flop one cycle ahead of the work it opens, and
  // reset forces every gate open so that gated flops see the reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      broadcast_clock_enable <= 1'b1;
      lane_clock_enable      <= '1;
      metric_clock_enable    <= 1'b1;
      refine_clock_enable    <= 1'b1;
    end else begin
      broadcast_clock_enable <= launch_next || broadcast_busy_next;
      lane_clock_enable      <= lane_request;
      metric_clock_enable    <= (state_next == COARSE) || (state_next == PEAK_WAIT) || (state_next == ZOOM) || (state_next == DECIDE);
      refine_clock_enable    <= refine_busy || (segment_ahead && (state == TRACK_PASS)) || sample_valid || acq_load_next || acq_load || lock_clear_next || lock_clear;
    end
  end

  // Status
  always_ff @(posedge clk) begin
    if (rst) begin
      core_busy     <= 1'b0;
      core_tracking <= 1'b0;
    end else begin
      core_busy     <= (state_next == COARSE) || (state_next == PEAK_WAIT) || (state_next == ZOOM) || (state_next == DECIDE) || (state_next == TRACK_PASS) || broadcast_busy_next;
      core_tracking <= (state_next == TRACK_WAIT) || (state_next == TRACK_PASS);
    end
  end

  // The magnitude copy changes once a tracking pass, so it sits behind a leaf
  // gate that reset also opens.
  assign track_magnitude_write = rst || track_done;

  foe_clock_gate u_track_magnitude_gate (
    .clk         (clk),
    .enable      (track_magnitude_write),
    .test_enable (test_enable),
    .gated_clk   (track_magnitude_clk)
  );

  always_ff @(posedge track_magnitude_clk) begin
    if (rst) begin
      core_track_magnitude <= '0;
    end else if (track_done) begin
      core_track_magnitude <= track_magnitude;
    end
  end

  // Event counts
  assign events[0] = est_valid;
  assign events[1] = lock_gained;
  assign events[2] = lock_lost;
  assign events[3] = acquisition_failed;
  assign events[4] = capture_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_event_count <= '0;
    end else begin
      for (int e = 0; e < 5; e++) begin
        if (events[e]) begin
          core_event_count[2*e +: 2] <= core_event_count[2*e +: 2] + 2'd1;
        end
      end
    end
  end

  // SRAM windows, served only while the engine is idle
  assign window_start = win_request && !win_done && !window_replica_access && !window_metric_access && !window_latch && (state == IDLE);

  always_ff @(posedge clk) begin
    if (rst) begin
      window_replica_access <= 1'b0;
      window_metric_access  <= 1'b0;
      window_latch          <= 1'b0;
      win_done              <= 1'b0;
    end else begin
      window_replica_access <= window_start && !win_metric;
      window_metric_access  <= window_start && win_metric;
      window_latch          <= window_replica_access || window_metric_access;
      if (window_latch) begin
        win_done <= 1'b1;
      end else if (!win_request) begin
        win_done <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (window_latch) begin
      if (!win_metric) begin
        win_read_data <= replica_read_data;
      end else if (win_half) begin
        win_read_data <= store_read_data[63:32];
      end else begin
        win_read_data <= store_read_data[31:0];
      end
    end
  end

endmodule
