// ============================================================================
// files.f
// RTL source list in compile order
// ============================================================================

rtl/foe_pkg.sv
rtl/foe_clock_gate.sv
rtl/foe_reset_sync.sv
rtl/foe_reset_sync_async.sv
rtl/foe_sram_128x64.sv
rtl/foe_sram_256x32.sv
rtl/foe_sram_256x64.sv
rtl/foe_capture.sv
rtl/foe_broadcast.sv
rtl/foe_lane.sv
rtl/foe_metric.sv
rtl/foe_refine.sv
rtl/foe_sequencer.sv
rtl/foe_registers.sv
rtl/falcon_foe.sv
