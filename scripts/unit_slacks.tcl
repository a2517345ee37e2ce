# ==============================================================================
# unit_slacks.tcl
# Worst setup slack, total negative slack and failing endpoints by unit
# ==============================================================================

# Reads RESULTS_DIR/UNIT_STAGE.odb at the first corner of CORNERS with the
# constraints of SDC_FILE. Placed stages take wires estimated from placement,
# globally routed ones from the global routes. Writes UNIT_REPORT.

source flow/corners.tcl
read_db $::env(RESULTS_DIR)/$::env(UNIT_STAGE).odb
set stage $::env(UNIT_STAGE)
if {$stage ni {floorplan global_place scan_stitch detail_place}} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
if {$stage in {global_route}} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# Units by the endpoint's instance name; the first pattern that matches wins.
set units {
    lanes       {g_lane*}
    metric      {u_metric.*}
    refinement  {u_refine.*}
    capture     {u_capture.*}
    sequencer   {u_sequencer.*}
    registers   {u_registers.*}
    broadcast   {u_broadcast.*}
    resets      {u_core_reset.* u_axi_reset.*}
}

proc unit_of {name} {
    foreach {unit patterns} $::units {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $unit
            }
        }
    }
    return other
}

set corner [lindex $::env(CORNERS) 0]
set paths [find_timing_paths -path_delay max -corner $corner -group_path_count 200000 \
    -endpoint_path_count 1 -slack_max 0.0]
set stats {}
foreach path $paths {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        set unit ports
    } else {
        set unit [unit_of $name]
    }
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    if {![dict exists $stats $unit]} {
        dict set stats $unit [list $slack 0.0 0 $name $start]
    }
    lassign [dict get $stats $unit] worst total count worst_end worst_start
    if {$slack < $worst} {
        set worst $slack
        set worst_end $name
        set worst_start $start
    }
    dict set stats $unit [list $worst [expr {$total + $slack}] [expr {$count + 1}] $worst_end $worst_start]
}

set out [open $::env(UNIT_REPORT) w]
puts $out [format "STAGE %s CORNER %s WNS %.1f TNS %.1f FAILING %d" $stage $corner \
    [expr {min(0.0, [worst_slack -max -corner $corner])}] [total_negative_slack -max -corner $corner] [llength $paths]]
foreach unit [lsort [dict keys $stats]] {
    lassign [dict get $stats $unit] worst total count worst_end worst_start
    puts $out [format "UNIT %-11s worst %8.1f ps  total %10.1f ps  failing %5d  %s -> %s" \
        $unit $worst $total $count $worst_start $worst_end]
}
close $out
puts "units: [llength $paths] failing endpoints written to $::env(UNIT_REPORT)"
