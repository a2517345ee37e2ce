# ==============================================================================
# clock_tree.tcl
# Clock trees, port budgets and timing repair
# ==============================================================================

source flow/corners.tcl
source flow/checks.tcl
read_db $::env(RESULTS_DIR)/detail_place.odb
source $::env(BACKEND_HOOKS)
read_constraints $::env(SDC_FILE)
check_constraints

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Root gates
# ------------------------------------------------------------------------------

# The root gates move to the die centre, so that every gated branch leaves the
# core trunk at one point. Legalization spreads them over the nearest sites,
# and they stay fixed there while the trees are built.
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set root_gates {}
foreach inst [$block getInsts] {
    foreach pattern $::env(CTS_ROOT_GATES) {
        if {[string match $pattern [$inst getName]]} {
            $inst setLocation $centre_x $centre_y
            $inst setPlacementStatus PLACED
            lappend root_gates $inst
            break
        }
    }
}
puts "clock: [llength $root_gates] root gates moved to the die centre"
if {![llength $root_gates]} {
    error "clock: no root gate matches $::env(CTS_ROOT_GATES)"
}
detailed_placement
foreach inst $root_gates {
    $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# The SRAM clock pins stay on the tree. The builder balances each of them
# through its own clock gate against the registers, whereas a pin taken off
# and joined again after the build lands a gate delay after them.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    {*}$clock_tree_options
foreach inst $root_gates {
    $inst setPlacementStatus PLACED
}
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# AXI tree balance
# ------------------------------------------------------------------------------

# mean register arrival at the slow corner, midway between early and late
proc mean_arrival {clock_pins} {
    set total 0.0
    foreach pin $clock_pins {
        with_output_to_variable text { report_arrival -scene [lindex $::env(CORNERS) 0] -digits 3 $pin }
        if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            error "clock: no rising arrival at [get_full_name $pin]"
        }
        set total [expr {$total + ($early + $late) / 2}]
    }
    expr {$total / [llength $clock_pins]}
}

# The AXI tree is delayed at its root until its registers meet the core
# registers that exchange data with them.
set axi_cells [lmap cell [all_registers -clock axi_clk -cells] { get_full_name $cell }]
set crossing [concat \
    [get_fanout -from [all_registers -clock axi_clk -output_pins] -endpoints_only -only_cells] \
    [get_fanin -to [all_registers -clock axi_clk -data_pins] -startpoints_only -only_cells]]
set core_pins {}
foreach cell [lsort -unique [lmap cell $crossing { get_full_name $cell }]] {
    if {$cell eq "" || $cell in $axi_cells} continue
    lappend core_pins {*}[get_pins -of_objects [get_cells $cell] -filter "is_register_clock"]
}
set axi_pins [all_registers -clock axi_clk -clock_pins]
set core_mean [mean_arrival $core_pins]
set axi_mean [mean_arrival $axi_pins]
puts [format "clock: %d crossing core registers at %.1f ps, AXI registers at %.1f ps" \
    [llength $core_pins] $core_mean $axi_mean]

set axi_root [get_full_name [get_nets -of_objects [get_ports axi_aclk]]]
set step 0.0
for {set count 0} {$core_mean - $axi_mean > $step / 2 && $count < $::env(CTS_BALANCE_LIMIT)} {incr count} {
    set buffer [insert_buffer -buffer_cell $::env(CTS_BALANCE_BUFFER) -net $axi_root \
        -buffer_name axi_clk_balance -net_name axi_clk_balance]
    set_dont_touch $buffer
    detailed_placement
    estimate_parasitics -placement
    set before $axi_mean
    set axi_mean [mean_arrival $axi_pins]
    set step [expr {$axi_mean - $before}]
    puts [format "clock: AXI root buffer %d, AXI registers at %.1f ps" [expr {$count + 1}] $axi_mean]
}

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# The port delays count from the mean register arrival once the trees stand.
# The constraints were checked on the first reading: the timer then counts the
# unloaded inputs, which take their delay from a register pin, as
# unconstrained endpoints.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_corners

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_paths
report_corners
report_clock_latency
report_design_area

write_db $::env(RESULTS_DIR)/clock_tree.odb
