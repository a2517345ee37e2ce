# ==============================================================================
# power_report.tcl
# Typical-corner power of one activity window
# ==============================================================================

# ------------------------------------------------------------------------------
# Design at the typical corner
# ------------------------------------------------------------------------------

set_thread_count $::env(POWER_THREADS)
foreach lef $::env(POWER_LEF) {
    read_lef $lef
}
foreach liberty $::env(POWER_LIBERTY) {
    read_liberty $liberty
}
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# A routed layout is extracted, a placed one gets estimates from its placement.
if {$::env(POWER_PARASITICS) eq "extracted"} {
    extract_parasitics -ext_model_file $::env(POWER_RCX_RULES)
} else {
    source $::env(POWER_LAYER_RC)
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Activity and power
# ------------------------------------------------------------------------------

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
report_activity_annotation
report_power -digits 6

# On request, the power of every instance, for scripts/power_split.py
if {[info exists ::env(POWER_INSTANCES)] && $::env(POWER_INSTANCES) ne ""} {
    report_power -instances [get_cells *] -digits 6 > $::env(POWER_INSTANCES)
}
