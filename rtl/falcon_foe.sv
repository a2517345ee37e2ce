// ============================================================================
// falcon_foe.sv
// Frequency-offset acquisition engine, top level
// ============================================================================

module falcon_foe #(
  parameter int LANES = 10
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         axi_aclk,
  input  logic         axi_aresetn,

  // Symbol bus
  input  logic         sym_valid,
  input  logic         sym_start,
  input  logic [191:0] sym_data,

  // Estimate
  output logic         est_valid,
  output logic         est_lock,
  output logic  [23:0] est_offset,

  // AXI4-Lite slave
  input  logic  [11:0] s_axi_awaddr,
  input  logic   [2:0] s_axi_awprot,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic  [31:0] s_axi_wdata,
  input  logic   [3:0] s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic   [1:0] s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic  [11:0] s_axi_araddr,
  input  logic   [2:0] s_axi_arprot,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic  [31:0] s_axi_rdata,
  output logic   [1:0] s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic         irq,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic  [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic  [15:0] scan_out
);

  // ==========================================================================
  // Signals
  // ==========================================================================

  logic             rst;
  logic             axi_reset;

  logic             cfg_enable;
  logic             cfg_sequence;
  logic       [1:0] cfg_gain;
  logic       [3:0] cfg_shift;
  logic       [7:0] cfg_window;
  logic       [7:0] cfg_ratio;
  logic      [31:0] cfg_min_metric;
  logic      [31:0] cfg_track_min;

  logic             capture_clk;
  logic             broadcast_clk;
  logic             metric_clk;
  logic             refine_clk;
  logic             capture_clock_enable;
  logic             broadcast_clock_enable;
  logic [LANES-1:0] lane_clock_enable;
  logic             metric_clock_enable;
  logic             refine_clock_enable;

  logic             write_bank;
  logic             block_start;
  logic             block_complete;
  logic             complete_bank;
  logic             capture_error;
  logic             read_enable;
  logic             read_bank;
  logic       [6:0] read_address;
  logic     [191:0] read_data;

  logic             launch;
  logic             launch_bank;
  logic             launch_collect;
  logic [LANES-1:0] launch_lanes;
  logic      [23:0] pass_base;
  logic             pass_zoom;
  logic             pass_ending;
  logic             broadcast_reading;
  logic             broadcast_busy_next;
  logic [LANES-1:0] lane_request;

  logic             lead_valid;
  logic             lead_first;
  logic      [23:0] symbol;
  logic             symbol_valid;
  logic             symbol_first;
  logic             symbol_last;
  logic             symbol_segment;
  logic             result_valid;
  logic      [95:0] chain [LANES+1];
  logic      [95:0] running_sums;
  logic             segment_ahead;
  logic             segment_done;

  logic             acquire_start;
  logic             zoom_start;
  logic             peak_ready;
  logic             decision_ready;
  logic             locked;
  logic       [7:0] peak_coarse;
  logic       [3:0] peak_zoom;
  logic       [7:0] status_peak_coarse;
  logic       [3:0] status_peak_zoom;
  logic      [31:0] status_peak_metric;
  logic      [31:0] status_sidelobe_metric;

  logic             sample_valid;
  logic       [3:0] sample_index;
  logic             acq_load;
  logic      [23:0] acq_offset;
  logic             lock_clear;
  logic             refine_busy;
  logic             track_done;
  logic             track_ok;
  logic      [31:0] track_magnitude;

  logic             win_request;
  logic             win_metric;
  logic             win_write;
  logic       [8:0] win_address;
  logic      [31:0] win_write_data;
  logic             win_done;
  logic      [31:0] win_read_data;
  logic             window_replica_access;
  logic             window_metric_access;
  logic      [31:0] replica_read_data;
  logic      [63:0] store_read_data;

  logic             core_busy;
  logic             core_tracking;
  logic      [31:0] core_track_magnitude;
  logic       [9:0] core_event_count;

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  foe_reset_sync u_core_reset (
    .clk       (core_clk),
    .reset_n   (core_rst_n),
    .test_mode (test_mode),
    .reset     (rst)
  );

  foe_reset_sync_async u_axi_reset (
    .clk       (axi_aclk),
    .reset_n   (axi_aresetn),
    .test_mode (test_mode),
    .reset     (axi_reset)
  );

  // ==========================================================================
  // Root clock gates
  // ==========================================================================

  foe_clock_gate u_capture_gate (
    .clk         (core_clk),
    .enable      (capture_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  foe_clock_gate u_broadcast_gate (
    .clk         (core_clk),
    .enable      (broadcast_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (broadcast_clk)
  );

  foe_clock_gate u_metric_gate (
    .clk         (core_clk),
    .enable      (metric_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (metric_clk)
  );

  foe_clock_gate u_refine_gate (
    .clk         (core_clk),
    .enable      (refine_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (refine_clk)
  );

  // ==========================================================================
  // Capture
  // ==========================================================================

  foe_capture u_capture (
    .clk               (core_clk),
    .gated_clk         (capture_clk),
    .rst               (rst),
    .test_enable       (scan_en),
    .enable            (cfg_enable),
    .replica_sequence  (cfg_sequence),
    .sym_valid         (sym_valid),
    .sym_start         (sym_start),
    .sym_data          (sym_data),
    .clock_enable      (capture_clock_enable),
    .write_bank        (write_bank),
    .block_start       (block_start),
    .block_complete    (block_complete),
    .complete_bank     (complete_bank),
    .capture_error     (capture_error),
    .read_enable       (read_enable),
    .read_bank         (read_bank),
    .read_address      (read_address),
    .read_data         (read_data),
    .window_access     (window_replica_access),
    .window_write      (win_write),
    .window_address    (win_address[7:0]),
    .window_write_data (win_write_data),
    .replica_read_data (replica_read_data)
  );

  // ==========================================================================
  // Broadcast and lanes
  // ==========================================================================

  foe_broadcast #(
    .LANES (LANES)
  ) u_broadcast (
    .clk            (broadcast_clk),
    .rst            (rst),
    .abort          (!cfg_enable),
    .launch         (launch),
    .launch_bank    (launch_bank),
    .launch_collect (launch_collect),
    .launch_lanes   (launch_lanes),
    .pass_ending    (pass_ending),
    .reading        (broadcast_reading),
    .busy_next      (broadcast_busy_next),
    .lane_request   (lane_request),
    .read_enable    (read_enable),
    .read_bank      (read_bank),
    .read_address   (read_address),
    .read_data      (read_data),
    .lead_valid     (lead_valid),
    .lead_first     (lead_first),
    .symbol         (symbol),
    .symbol_valid   (symbol_valid),
    .symbol_first   (symbol_first),
    .symbol_last    (symbol_last),
    .symbol_segment (symbol_segment),
    .result_valid   (result_valid)
  );

  assign chain[LANES] = '0;

  for (genvar k = 0; k < LANES; k++) begin : g_lane

    logic        lane_clk;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [95:0] lane_sums;
    logic        lane_segment_ahead;
    logic        lane_segment_done;
    /* verilator lint_on UNUSEDSIGNAL */

    foe_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (lane_clock_enable[k]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    foe_lane #(
      .INDEX (k)
    ) u_lane (
      .clk            (lane_clk),
      .rst            (rst),
      .pass_base      (pass_base),
      .pass_zoom      (pass_zoom),
      .pass_active    (launch_lanes[k]),
      .lead_valid     (lead_valid),
      .lead_first     (lead_first),
      .symbol         (symbol),
      .symbol_valid   (symbol_valid),
      .symbol_first   (symbol_first),
      .symbol_last    (symbol_last),
      .symbol_segment (symbol_segment),
      .result_shift   (result_valid),
      .chain_in       (chain[k+1]),
      .chain_out      (chain[k]),
      .running_sums   (lane_sums),
      .segment_ahead  (lane_segment_ahead),
      .segment_done   (lane_segment_done)
    );

    // Only lane 0 feeds the refinement unit.
    if (k == 0) begin : g_track
      assign running_sums  = lane_sums;
      assign segment_ahead = lane_segment_ahead;
      assign segment_done  = lane_segment_done;
    end

  end

  // ==========================================================================
  // Metric
  // ==========================================================================

  foe_metric u_metric (
    .clk                    (core_clk),
    .gated_clk              (metric_clk),
    .rst                    (rst),
    .test_enable            (scan_en),
    .abort                  (!cfg_enable),
    .shift                  (cfg_shift),
    .window                 (cfg_window),
    .ratio                  (cfg_ratio),
    .min_metric             (cfg_min_metric),
    .acquire_start          (acquire_start),
    .zoom_start             (zoom_start),
    .peak_ready             (peak_ready),
    .decision_ready         (decision_ready),
    .locked                 (locked),
    .peak_coarse            (peak_coarse),
    .peak_zoom              (peak_zoom),
    .result_valid           (result_valid),
    .result                 (chain[0]),
    .window_access          (window_metric_access),
    .window_word            (win_address[8:1]),
    .store_read_data        (store_read_data),
    .status_peak_coarse     (status_peak_coarse),
    .status_peak_zoom       (status_peak_zoom),
    .status_peak_metric     (status_peak_metric),
    .status_sidelobe_metric (status_sidelobe_metric)
  );

  // ==========================================================================
  // Refinement
  // ==========================================================================

  foe_refine u_refine (
    .clk             (refine_clk),
    .rst             (rst),
    .sample_valid    (sample_valid),
    .sample_index    (sample_index),
    .sample_xr       (running_sums[23:0]),
    .sample_xi       (running_sums[47:24]),
    .sample_yr       (running_sums[71:48]),
    .sample_yi       (running_sums[95:72]),
    .pass_frequency  (pass_base),
    .gain_shift      (cfg_gain),
    .track_min       (cfg_track_min),
    .acq_load        (acq_load),
    .acq_offset      (acq_offset),
    .lock_clear      (lock_clear),
    .busy            (refine_busy),
    .track_done      (track_done),
    .track_ok        (track_ok),
    .track_magnitude (track_magnitude),
    .est_valid       (est_valid),
    .est_lock        (est_lock),
    .est_offset      (est_offset)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  foe_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                    (core_clk),
    .rst                    (rst),
    .test_enable            (scan_en),
    .enable                 (cfg_enable),
    .block_start            (block_start),
    .block_complete         (block_complete),
    .complete_bank          (complete_bank),
    .capture_error          (capture_error),
    .write_bank             (write_bank),
    .launch                 (launch),
    .launch_bank            (launch_bank),
    .launch_collect         (launch_collect),
    .launch_lanes           (launch_lanes),
    .pass_base              (pass_base),
    .pass_zoom              (pass_zoom),
    .pass_ending            (pass_ending),
    .broadcast_reading      (broadcast_reading),
    .broadcast_busy_next    (broadcast_busy_next),
    .lane_request           (lane_request),
    .acquire_start          (acquire_start),
    .zoom_start             (zoom_start),
    .peak_ready             (peak_ready),
    .decision_ready         (decision_ready),
    .locked                 (locked),
    .peak_coarse            (peak_coarse),
    .peak_zoom              (peak_zoom),
    .segment_ahead          (segment_ahead),
    .segment_done           (segment_done),
    .sample_valid           (sample_valid),
    .sample_index           (sample_index),
    .acq_load               (acq_load),
    .acq_offset             (acq_offset),
    .lock_clear             (lock_clear),
    .refine_busy            (refine_busy),
    .track_done             (track_done),
    .track_ok               (track_ok),
    .track_magnitude        (track_magnitude),
    .est_valid              (est_valid),
    .est_lock               (est_lock),
    .est_offset             (est_offset),
    .win_request            (win_request),
    .win_metric             (win_metric),
    .win_half               (win_address[0]),
    .win_done               (win_done),
    .win_read_data          (win_read_data),
    .window_replica_access  (window_replica_access),
    .window_metric_access   (window_metric_access),
    .replica_read_data      (replica_read_data),
    .store_read_data        (store_read_data),
    .broadcast_clock_enable (broadcast_clock_enable),
    .lane_clock_enable      (lane_clock_enable),
    .metric_clock_enable    (metric_clock_enable),
    .refine_clock_enable    (refine_clock_enable),
    .core_busy              (core_busy),
    .core_tracking          (core_tracking),
    .core_track_magnitude   (core_track_magnitude),
    .core_event_count       (core_event_count)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  foe_registers #(
    .LANES (LANES)
  ) u_registers (
    .clk                  (axi_aclk),
    .rst_n                (!axi_reset),
    .test_enable          (scan_en),
    .s_axi_awaddr         (s_axi_awaddr),
    .s_axi_awprot         (s_axi_awprot),
    .s_axi_awvalid        (s_axi_awvalid),
    .s_axi_awready        (s_axi_awready),
    .s_axi_wdata          (s_axi_wdata),
    .s_axi_wstrb          (s_axi_wstrb),
    .s_axi_wvalid         (s_axi_wvalid),
    .s_axi_wready         (s_axi_wready),
    .s_axi_bresp          (s_axi_bresp),
    .s_axi_bvalid         (s_axi_bvalid),
    .s_axi_bready         (s_axi_bready),
    .s_axi_araddr         (s_axi_araddr),
    .s_axi_arprot         (s_axi_arprot),
    .s_axi_arvalid        (s_axi_arvalid),
    .s_axi_arready        (s_axi_arready),
    .s_axi_rdata          (s_axi_rdata),
    .s_axi_rresp          (s_axi_rresp),
    .s_axi_rvalid         (s_axi_rvalid),
    .s_axi_rready         (s_axi_rready),
    .irq                  (irq),
    .cfg_enable           (cfg_enable),
    .cfg_sequence         (cfg_sequence),
    .cfg_gain             (cfg_gain),
    .cfg_shift            (cfg_shift),
    .cfg_window           (cfg_window),
    .cfg_ratio            (cfg_ratio),
    .cfg_min_metric       (cfg_min_metric),
    .cfg_track_min        (cfg_track_min),
    .core_reset           (rst),
    .core_busy            (core_busy),
    .core_tracking        (core_tracking),
    .core_locked          (est_lock),
    .core_estimate        (est_offset),
    .core_peak_coarse     (status_peak_coarse),
    .core_peak_zoom       (status_peak_zoom),
    .core_peak_metric     (status_peak_metric),
    .core_sidelobe_metric (status_sidelobe_metric),
    .core_track_magnitude (core_track_magnitude),
    .core_event_count     (core_event_count),
    .win_request          (win_request),
    .win_metric           (win_metric),
    .win_write            (win_write),
    .win_address          (win_address),
    .win_write_data       (win_write_data),
    .win_done             (win_done),
    .win_read_data        (win_read_data)
  );

endmodule
