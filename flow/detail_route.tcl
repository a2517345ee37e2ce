# ==============================================================================
# detail_route.tcl
# Detailed routes and timing on extracted parasitics
# ==============================================================================

source flow/corners.tcl
source flow/checks.tcl
read_db $::env(RESULTS_DIR)/global_route.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Routes
# ------------------------------------------------------------------------------

set report $::env(RESULTS_DIR)/reports/route_drc.rpt
file mkdir [file dirname $report]
detailed_route -output_drc $report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -or_seed $::env(ROUTE_SEED) -verbose 1

set markers 0
if {[file exists $report]} {
    set file [open $report]
    set markers [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}
puts "drc: $markers router violations"
check_antennas

# The database is written ahead of extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/detail_route.odb

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

set spef $::env(RESULTS_DIR)/detail_route.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
report_paths
report_corners
