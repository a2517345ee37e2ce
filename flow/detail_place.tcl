# ==============================================================================
# detail_place.tcl
# Port buffers, design repair and legal placement
# ==============================================================================

source flow/libraries.tcl
source flow/checks.tcl
read_db $::env(RESULTS_DIR)/scan_stitch.odb
read_constraints $::env(SDC_FILE)

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# port buffers
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

# The test inputs are held by case analysis, which buffer_ports passes over.
foreach port {scan_en test_mode} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $port -buffer_name ${port}_buffer -net_name ${port}_buffered
}

repair_design -case_ports
detailed_placement
check_placement -verbose

estimate_parasitics -placement
check_constraints

# reports
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 1
report_worst_slack -max
report_worst_slack -min
report_wns
report_tns
report_design_area

write_db $::env(RESULTS_DIR)/detail_place.odb
write_def $::env(RESULTS_DIR)/detail_place.def
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $::env(RESULTS_DIR)/detail_place.v
