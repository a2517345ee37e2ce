# ==============================================================================
# floorplan.tcl
# Outline, SRAM placement, pins, keep-outs and taps
# ==============================================================================

source flow/libraries.tcl
source flow/checks.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
read_constraints $::env(SDC_FILE)
check_constraints

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The core was sized from the netlist's cells and SRAMs at the starting
# utilization, as a 3:2 rectangle on whole rows and sites. Once frozen, the
# outline is given in sites and rows, and the utilization is only reported.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set site [[lindex [[ord::get_db] getLibs] 0] findSite $::env(PLACE_SITE)]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_area [expr {$cell_area * 100.0 / $::env(CORE_UTILIZATION)}]
set rows [expr {round(sqrt($core_area * $::env(CORE_ASPECT_RATIO)) / $row_height)}]
set sites [expr {round($core_area / ($rows * $row_height) / $site_width)}]
if {$::env(CORE_SITES) ne "" && $::env(CORE_ROWS) ne ""} {
    set sites $::env(CORE_SITES)
    set rows $::env(CORE_ROWS)
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set margin $::env(CORE_MARGIN)
puts [format "outline: cells and SRAMs %.1f um2, core %.3f x %.3f um, %d rows of %d sites, %.2f%% used" \
    $cell_area $core_width $core_height $rows $sites [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------

proc find_macros {patterns} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend found [$inst getName]
                break
            }
        }
    }
    lsort -dictionary $found
}

set bank_a [find_macros $::env(BANK_A_MACROS)]
set bank_b [find_macros $::env(BANK_B_MACROS)]
set replica [find_macros $::env(REPLICA_MACRO)]
set metric [find_macros $::env(METRIC_MACRO)]
if {[llength $bank_a] != 3 || [llength $bank_b] != 3 || [llength $replica] != 1 || [llength $metric] != 1} {
    error "macros: expected 3 + 3 bank SRAMs, one replica and one metric SRAM"
}

# Capture region in the west: the two banks stand as columns in its north with
# their pins facing the channel between them, and the replica SRAM stands at
# the south end of that channel. The metric SRAM takes the south-east corner.
# place_macro moves each SRAM up to the next M4 track for its pins, so the
# columns start one track below the core's top edge. Stacked SRAMs keep a
# gap, because the lowest M4 pin of an upper SRAM breaks spacing against the
# obstruction of an abutting one.
set west [expr {$margin + $::env(WEST_CHANNEL)}]
set top [expr {$margin + $core_height - 0.048}]
set bank_width 16.720
set bank_height 21.600
set bank_pitch [expr {$bank_height + $::env(BANK_GAP)}]
set bank_b_x [expr {$west + $bank_width + $::env(BANK_CHANNEL)}]
foreach inst_a $bank_a inst_b $bank_b y [list [expr {$top - $bank_height}] \
        [expr {$top - $bank_pitch - $bank_height}] [expr {$top - 2 * $bank_pitch - $bank_height}]] {
    place_macro -macro_name $inst_a -location [list $west $y] -orientation MY
    place_macro -macro_name $inst_b -location [list $bank_b_x $y] -orientation R0
}

set replica_x [expr {$west + $bank_width + ($::env(BANK_CHANNEL) - 8.360) / 2}]
set replica_x [expr {round($replica_x / $site_width) * $site_width}]
place_macro -macro_name $replica -location [list $replica_x $margin] -orientation R0

place_macro -macro_name $metric \
    -location [list [expr {$margin + $core_width - 16.720}] $margin] -orientation R0

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
check_macros

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# Each SRAM pin edge keeps a strip beyond its halo free at global placement, so
# that hold buffers and pin access find room there later.
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set keepout $::env(MACRO_PIN_KEEPOUT)
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x_min [expr {double([$box xMin]) / $dbu}]
    set x_max [expr {double([$box xMax]) / $dbu}]
    set y_min [expr {double([$box yMin]) / $dbu}]
    set y_max [expr {double([$box yMax]) / $dbu}]
    if {[$inst getOrient] eq "MY"} {
        set strip [list [expr {$x_max + $halo}] $y_min [expr {$x_max + $halo + $keepout}] $y_max]
    } else {
        set strip [list [expr {$x_min - $halo - $keepout}] $y_min [expr {$x_min - $halo}] $y_max]
    }
    set blockage [odb::dbBlockage_create $block {*}[lmap value $strip { expr {round($value * $dbu)} }]]
    $blockage setSoft
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set east [expr {2 * $margin + $core_width}]
set north [expr {2 * $margin + $core_height}]

# The core clock enters at the middle of the south edge.
place_pin -pin_name core_clk -layer $::env(IO_PLACER_V) -location [list [expr {$east / 2}] 0] \
    -force_to_die_boundary

set symbol_pins [lmap port [get_ports {sym_valid sym_start sym_data*}] { get_full_name $port }]
set estimate_pins [lmap port [get_ports {est_valid est_lock est_offset*}] { get_full_name $port }]
set axi_pins [lmap port [get_ports {axi_aclk axi_aresetn s_axi_* irq}] { get_full_name $port }]
set south_pins [lmap port [get_ports {core_rst_n scan_en test_mode scan_in* scan_out*}] { get_full_name $port }]

set capture_east [expr {$margin + $::env(CAPTURE_WIDTH)}]
set metric_top [expr {$margin + 42.0 + $halo + $keepout}]
set_io_pin_constraint -pin_names $symbol_pins -region left:*
set_io_pin_constraint -pin_names $estimate_pins -region right:$metric_top-$north
set_io_pin_constraint -pin_names $axi_pins -region top:$capture_east-[expr {$east - $margin}]
set_io_pin_constraint -pin_names $south_pins \
    -region bottom:$capture_east-[expr {$east - $margin - 16.720 - $halo - $keepout}]
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -corner_avoidance $margin

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

tapcell -distance $::env(TAPCELL_DISTANCE) \
    -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

report_design_area
write_db $::env(RESULTS_DIR)/floorplan.odb
write_def $::env(RESULTS_DIR)/floorplan.def
