# ==============================================================================
# eco.tcl
# Timing repair on the routed database
# ==============================================================================

source flow/corners.tcl
source flow/checks.tcl
read_db $::env(RESULTS_DIR)/detail_route.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# extracted routes at every corner
proc extract_routes {name} {
    set spef $::env(RESULTS_DIR)/$name.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

# The sign-off run's own parasitics, one file a corner, serve when
# ECO_SPEF_DIR names their folder.
if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
    }
} else {
    extract_routes eco_before
}
report_corners

set failing {}
foreach corner $::env(CORNERS) {
    if {[worst_slack -max -corner $corner] < $::env(ECO_SETUP_MARGIN)} {
        lappend failing "setup at $corner"
    }
    if {[worst_slack -min -corner $corner] < $::env(ECO_HOLD_MARGIN)} {
        lappend failing "hold at $corner"
    }
}
if {![llength $failing]} {
    puts "eco: nothing fails, the routed database stays as it is"
    write_db $::env(RESULTS_DIR)/eco.odb
    exit
}
puts "eco: repairing [join $failing {, }]"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Only new and resized cells may move, so the rest keep their wires.
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    odb::dbWire_destroy [$net getWire]
}
puts "eco: [llength $changed] new or resized cells, [dict size $nets] nets to route again"
global_route -end_incremental

# ------------------------------------------------------------------------------
# Routes
# ------------------------------------------------------------------------------

set report $::env(RESULTS_DIR)/reports/eco_drc.rpt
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

write_db $::env(RESULTS_DIR)/eco.odb

extract_routes eco
report_paths
report_corners
