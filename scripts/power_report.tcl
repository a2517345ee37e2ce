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
# extract_parasitics alone leaves the timer without the wire, so a level that
# asks for it gets the extraction read back as SPEF.
if {$::env(POWER_PARASITICS) eq "extracted"} {
    extract_parasitics -ext_model_file $::env(POWER_RCX_RULES)
    if {[info exists ::env(POWER_WIRE_LOADED)] && $::env(POWER_WIRE_LOADED) ne ""} {
        write_spef $::env(POWER_WIRE_LOADED)
        read_spef $::env(POWER_WIRE_LOADED)
        file delete $::env(POWER_WIRE_LOADED)
        puts "Power with the extracted wire capacitance loaded"
    }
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

# On request, the power again with the extracted wire in the timer: every
# instance, and the pin and wire capacitance of every net in farads, for
# scripts/power_split.py. extract_parasitics alone leaves the timer without
# the wire, so the figures above count the pins' capacitance only. The timer
# keeps its power until the activity changes, so the dump is read again.
if {[info exists ::env(POWER_WIRE_SPEF)] && $::env(POWER_WIRE_SPEF) ne ""} {
    if {$::env(POWER_PARASITICS) eq "extracted"} {
        write_spef $::env(POWER_WIRE_SPEF)
        read_spef $::env(POWER_WIRE_SPEF)
        file delete $::env(POWER_WIRE_SPEF)
    }
    read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
    puts "Power with the extracted wire capacitance"
    report_power -digits 6
    report_power -instances [get_cells *] -digits 6 > $::env(POWER_WIRE_INSTANCES)

    set scene [sta::cmd_scene]
    set file [open $::env(POWER_NET_CAPS) w]
    foreach net [get_nets *] {
        puts $file "[get_full_name $net] [$net pin_capacitance $scene max] [$net wire_capacitance $scene max]"
    }
    close $file
}
