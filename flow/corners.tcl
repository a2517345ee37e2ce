# ==============================================================================
# corners.tcl
# Views and timing at the slow and fast corners
# ==============================================================================

set_thread_count $::env(BACKEND_THREADS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env(${corner}_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}

# The slow corner comes first and the fast one last.

# worst setup paths at the slow corner, worst hold paths at the fast one
proc report_paths {} {
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
        -corner [lindex $::env(CORNERS) 0]
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
        -corner [lindex $::env(CORNERS) end]
}

# setup and hold slack at every corner
proc report_corners {} {
    foreach corner $::env(CORNERS) {
        foreach side {max min} check {setup hold} {
            set worst [worst_slack -$side -corner $corner]
            set total [total_negative_slack -$side -corner $corner]
            puts [format "wns %s %s %.2f" $check $corner [expr {min(0.0, $worst)}]]
            puts [format "tns %s %s %.2f" $check $corner $total]
            puts [format "slack %s %s %.2f" $check $corner $worst]
        }
    }
}
