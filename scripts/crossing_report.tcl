# ==============================================================================
# crossing_report.tcl
# Slack of the paths between core_clk and axi_clk
# ==============================================================================

source flow/corners.tcl
read_db $::env(RESULTS_DIR)/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The skew that a path tolerates is its slack with the clocks' own
# uncertainty, so uncertainty that the constraints add between the two clocks
# is set back to it.
lassign $::env(CROSSING_UNCERTAINTY) setup_uncertainty hold_uncertainty
foreach {from to} {core_clk axi_clk axi_clk core_clk} {
    set_clock_uncertainty -setup $setup_uncertainty -from [get_clocks $from] -to [get_clocks $to]
    set_clock_uncertainty -hold $hold_uncertainty -from [get_clocks $from] -to [get_clocks $to]
}

set corner [lindex $::env(CORNERS) 0]
set spef $::env(RESULTS_DIR)/crossing_$corner.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef

# ------------------------------------------------------------------------------
# Worst register-to-register path each way, in ps
# ------------------------------------------------------------------------------

set report $::env(RESULTS_DIR)/reports/crossing_$corner.txt
file mkdir [file dirname $report]
set out [open $report w]
foreach {from to} {core_clk axi_clk axi_clk core_clk} {
    foreach side {max min} check {setup hold} {
        with_output_to_variable text {
            report_checks -path_delay $side -from [all_registers -clock $from -clock_pins] \
                -to [all_registers -clock $to -data_pins] -digits 2
        }
        if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
            error "crossing: no $check path from $from to $to at $corner"
        }
        regexp {Endpoint: (\S+)} $text -> endpoint
        puts $out [format "PATH %s %s %s %s %.1f %s" $corner $from $to $check $slack $endpoint]

        # endpoints of the crossing, and those under the target
        set paths [find_timing_paths -path_delay $side -from [all_registers -clock $from -clock_pins] \
            -to [all_registers -clock $to -data_pins] -group_path_count 100000 -endpoint_path_count 1]
        set short 0
        foreach path $paths {
            if {[get_property $path slack] < $::env(CROSSING_TARGET)} {
                incr short
            }
        }
        puts $out [format "ENDPOINTS %s %s %s %s %d %d" $corner $from $to $check [llength $paths] $short]
    }
}
close $out
