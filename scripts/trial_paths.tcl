# ==============================================================================
# trial_paths.tcl
# Named path groups of a placed trial, slow corner
# ==============================================================================

# Reads RESULTS_DIR/UNIT_STAGE.odb at the first corner of CORNERS with the
# constraints of SDC_FILE and writes PATHS_REPORT: for each group the worst
# setup slack, its endpoints, the failing ones, and the worst path's ends and
# length.

source flow/corners.tcl
read_db $::env(RESULTS_DIR)/$::env(UNIT_STAGE).odb
set stage $::env(UNIT_STAGE)
read_sdc $::env(SDC_FILE)
if {$stage ni {floorplan global_place scan_stitch detail_place}} {
    set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
if {$stage eq "global_route"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

proc location {pin} {
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        set bterm [[ord::get_db_block] findBTerm $name]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# group: from, to, kind (setup or hold)
set groups [list \
    bank_read_to_word    [list -from [get_pins -quiet u_capture.u_bank_*.u_macro/rd_out*] -to [get_cells -quiet u_broadcast.word*]] max \
    word_to_broadcast    [list -from [get_cells -quiet u_broadcast.word*] -to [get_cells -quiet u_broadcast.symbol*]] max \
    broadcast_fanout     [list -from [get_cells -quiet {u_broadcast.symbol* u_broadcast.lead_*}] -to [get_cells -quiet g_lane*]] max \
    estimate_outputs     [list -to [get_ports {est_valid est_lock est_offset*}]] max \
    core_to_axi_setup    [list -from [get_clocks core_clk] -to [get_clocks axi_clk]] max \
    axi_to_core_setup    [list -from [get_clocks axi_clk] -to [get_clocks core_clk]] max \
    core_to_axi_hold     [list -from [get_clocks core_clk] -to [get_clocks axi_clk]] min \
    axi_to_core_hold     [list -from [get_clocks axi_clk] -to [get_clocks core_clk]] min]

set corner [lindex $::env(CORNERS) 0]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set out [open $::env(PATHS_REPORT) w]
puts $out [format "STAGE %s CORNER %s WNS %.1f TNS %.1f" $stage $corner \
    [expr {min(0.0, [worst_slack -max -corner $corner])}] [total_negative_slack -max -corner $corner]]
foreach {group options kind} $groups {
    if {[lsearch -exact $options {}] >= 0} {
        error "paths: $group matches no pin, cell or clock"
    }
    set paths [find_timing_paths -path_delay $kind -corner $corner {*}$options \
        -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $paths]} {
        error "paths: $group has no path"
    }
    set worst [lindex $paths 0]
    set failing 0
    foreach path $paths {
        if {[get_property $path slack] < 0} { incr failing }
        if {[get_property $path slack] < [get_property $worst slack]} { set worst $path }
    }
    set start [get_property $worst startpoint]
    set end [get_property $worst endpoint]
    lassign [location $start] start_x start_y
    lassign [location $end] end_x end_y
    set distance [expr {double(abs($end_x - $start_x) + abs($end_y - $start_y)) / $dbu}]
    puts $out [format "GROUP %-20s %s worst %7.1f ps  endpoints %5d  failing %5d  distance %6.1f um  %s -> %s" \
        $group [expr {$kind eq "max" ? "setup" : "hold "}] [get_property $worst slack] [llength $paths] $failing \
        $distance [get_full_name $start] [get_full_name $end]]
}
close $out
puts "paths: written to $::env(PATHS_REPORT)"
