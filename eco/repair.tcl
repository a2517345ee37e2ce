# ==============================================================================
# repair.tcl
# Hold and setup repair of the edited layout
# ==============================================================================

source flow/corners.tcl
source flow/checks.tcl
source $::env(ECO_HOOKS)
read_db $::env(RESULTS_DIR)/eco_edit.odb
set ::clock_tree_built 1
read_constraints $::env(ECO_SDC)
set_propagated_clock [all_clocks]

source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use $::env(ECO_HOLD_CELLS)

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

proc extract_routes {name} {
    set spef $::env(RESULTS_DIR)/$name.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

# worst slack of the paths between the two clocks, each way and check
proc report_crossings {} {
    foreach corner $::env(CORNERS) {
        foreach {from to} {core_clk axi_clk axi_clk core_clk} {
            foreach side {max min} check {setup hold} {
                set paths [find_timing_paths -path_delay $side -corner $corner \
                    -from [all_registers -clock $from -clock_pins] -to [all_registers -clock $to -data_pins]]
                if {![llength $paths]} {
                    error "eco: no $check path from $from to $to at $corner"
                }
                puts [format "crossing %s %s>%s %s %.1f" $corner $from $to $check \
                    [get_property [lindex $paths 0] slack]]
            }
        }
    }
}

extract_routes eco_edit
report_corners
report_crossings

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Every cell of the edited layout keeps its size, so the repairs add cells
# and change none.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
    $inst setDoNotTouch 1
}

global_route -start_incremental
foreach corner $::env(CORNERS) {
    if {[worst_slack -max -corner $corner] < $::env(ECO_SETUP_MARGIN)} {
        puts "eco: repairing setup at $corner"
        repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$eco_repair_options
        break
    }
}
# Hold is met by delay cells alone: no start cell moves or shrinks, and the
# clock tree stays as built.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) \
    -skip_size_down -skip_pin_swap -skip_gate_cloning -skip_vt_swap {*}$eco_repair_options

# Only new cells may move, so the rest keep their wires.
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

foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}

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
puts "eco: [llength $changed] cells added, [dict size $nets] routed nets taken up again"
global_route -end_incremental

# ------------------------------------------------------------------------------
# Routes
# ------------------------------------------------------------------------------

set report $::env(RESULTS_DIR)/reports/eco_repair_drc.rpt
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
report_crossings
