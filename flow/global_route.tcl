# ==============================================================================
# global_route.tcl
# Global routes, repair on routed estimates, antennas
# ==============================================================================

source flow/corners.tcl
source flow/checks.tcl
read_db $::env(RESULTS_DIR)/clock_tree.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# ------------------------------------------------------------------------------
# Routes
# ------------------------------------------------------------------------------

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTING_ADJUSTMENT)
file mkdir $::env(RESULTS_DIR)/reports

# Without -allow_congestion any overflow left stops the stage here.
global_route -congestion_report_file $::env(RESULTS_DIR)/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_corners

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/reports/congestion.rpt

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# The kit's LEF holds no antenna rules, so both steps find nothing on ASAP7.
repair_antennas -jumper_only
check_antennas

estimate_parasitics -global_routing
report_paths
report_corners
report_design_area

write_db $::env(RESULTS_DIR)/global_route.odb
