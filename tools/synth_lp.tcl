# ==============================================================================
# synth_lp.tcl
# Synthesis of falcon_foe priced by the workload's power
# ==============================================================================

set_thread_count $::env(NUM_CORES)

read_liberty {*}$::env(LIB_FILES)
set_dont_use $::env(DONT_USE_CELLS)

# Registers keep their RTL names and are neither joined nor dropped, so that
# the equivalence and RTL checks pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# leaf clock gates
set_clock_gating -cells $::env(CLOCK_GATE_CELL)

# A report run keeps every module, so that cells can be counted by unit.
if {$::env(SYNTH_KEEP_MODULES)} {
    set_keep_hierarchy -all
}

set parameters {}
if {$::env(LANES) ne ""} {
    lappend parameters -parameter LANES=$::env(LANES)
}
read_rtl -top $::env(DESIGN_NAME) {*}$parameters {*}$::env(RTL_FILES)
link_design $::env(DESIGN_NAME)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Gates, clock gates and sizes are chosen by what moves in the workload.
read_activity -scope falcon_foe_tb/dut -clock core_clk $::env(POWER_ACTIVITY)

set out $::env(SYNTH_DIR)
synthesize -power $::env(SYNTH_POWER_WEIGHT) -stages $out/hints
write_hints $out/hints
write_netlist $out/$::env(DESIGN_NAME).v

report_cell_usage
report_checks -path_count 5
report_wns
report_tns
