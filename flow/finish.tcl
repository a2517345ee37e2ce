# ==============================================================================
# finish.tcl
# Filler cells, supplies and the final database
# ==============================================================================

source flow/corners.tcl
source flow/checks.tcl
read_db $::env(RESULTS_DIR)/eco.odb

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
check_supplies

# Every site of every row must hold a cell, so that each n-well reaches a tap.
set block [ord::get_db_block]
set unfilled {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict incr unfilled [$box yMin] [expr {[$box xMax] - [$box xMin]}]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict incr unfilled [$box yMin] [expr {[$box xMin] - [$box xMax]}]
}
set gaps 0
dict for {y width} $unfilled {
    if {$width > 0} {
        incr gaps
    }
}
puts "fill: $gaps rows with empty sites"
if {$gaps} {
    error "fill: $gaps rows are not filled"
}

# ------------------------------------------------------------------------------
# Final database
# ------------------------------------------------------------------------------

report_design_area
report_cell_usage
write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $::env(RESULTS_DIR)/final.v
