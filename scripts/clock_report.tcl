# ==============================================================================
# clock_report.tcl
# Clock insertion delay and skew at every corner
# ==============================================================================

source flow/corners.tcl
read_db $::env(RESULTS_DIR)/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set spef $::env(RESULTS_DIR)/clock_report.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

# Register and SRAM clock pins are the sinks, and clock gates belong to the
# tree. A sink's insertion delay is taken midway between its early and late
# arrival, so that the derates do not count as skew.
set report $::env(RESULTS_DIR)/reports/clock_report.txt
file mkdir [file dirname $report]
set out [open $report w]
puts $out [format "%-10s %-6s %6s %10s %10s %8s %8s  %s" \
    clock corner sinks insertion limit skew limit result]

set misses 0
foreach {clock limit} $::env(CLOCK_INSERTION_LIMITS) {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {![get_property [$pin instance] is_clock_gate]} {
            lappend pins $pin
        }
    }
    if {![llength $pins]} {
        error "clock: $clock reaches no register"
    }

    foreach corner $::env(CORNERS) {
        set arrivals {}
        foreach pin $pins {
            with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
            if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
                error "clock: no rising arrival of $clock at [get_full_name $pin] at $corner"
            }
            lappend arrivals [list [expr {($early + $late) / 2}] [get_full_name $pin]]
        }
        set arrivals [lsort -real -index 0 $arrivals]
        lassign [lindex $arrivals 0] first first_pin
        lassign [lindex $arrivals end] last last_pin
        set skew [expr {$last - $first}]
        set result pass
        if {$last > $limit || $skew > $::env(CLOCK_SKEW_LIMIT)} {
            set result FAIL
            incr misses
        }
        puts $out [format "%-10s %-6s %6d %10.1f %10.1f %8.1f %8.1f  %s" $clock $corner \
            [llength $pins] $last $limit $skew $::env(CLOCK_SKEW_LIMIT) $result]
        puts "clock: $clock at $corner earliest $first_pin, latest $last_pin"
    }
}
close $out

set file [open $report]
puts -nonewline [read $file]
close $file
if {$misses} {
    puts "clock: $misses misses of the specification's insertion delay or skew"
    exit 1
}
