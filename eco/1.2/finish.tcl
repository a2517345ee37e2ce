# ==============================================================================
# finish.tcl
# Final 1.2 database, netlist and timing
# ==============================================================================

source flow/corners.tcl
source flow/checks.tcl
read_def $::env(ECO12_BUILD)/final.def
set ::clock_tree_built 1
read_constraints $::env(ECO12_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Database and netlist
# ------------------------------------------------------------------------------

check_placement -verbose
check_antennas
write_db $::env(ECO12_BUILD)/final.odb
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $::env(ECO12_BUILD)/final.v

# ------------------------------------------------------------------------------
# Timing on extracted parasitics
# ------------------------------------------------------------------------------

set spef $::env(ECO12_BUILD)/final.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
report_paths
report_corners

# the paths through the rewired spares
foreach pin $::env(ECO12_TIMED_PINS) {
    foreach corner $::env(CORNERS) {
        foreach side {max min} check {setup hold} {
            set paths [find_timing_paths -path_delay $side -corner $corner -through [get_pins $pin]]
            if {![llength $paths]} {
                error "finish: no $check path through $pin at $corner"
            }
            puts [format "spare %s %s %s %.1f" $pin $corner $check [get_property [lindex $paths 0] slack]]
        }
    }
}
