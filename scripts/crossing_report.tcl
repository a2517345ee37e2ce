# ==============================================================================
# crossing_report.tcl
# Slack of the paths between core_clk and axi_clk
# ==============================================================================

source flow/corners.tcl
read_db $::env(RESULTS_DIR)/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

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
    }
}
close $out
