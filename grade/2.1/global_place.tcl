# ==============================================================================
# global_place.tcl
# Timing-driven global placement, priced by power
# ==============================================================================

source flow/libraries.tcl
source flow/checks.tcl
read_db $::env(RESULTS_DIR)/power_grid.odb
read_constraints $::env(SDC_FILE)
source $::env(POWER_HOOKS)

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

global_placement -timing_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
report_wns
report_tns
write_db $::env(RESULTS_DIR)/global_place.odb
