# ==============================================================================
# floorplan.tcl
# Release 3.0 floorplan: 2:1 outline, SRAMs, pins of 2.1 in their order, taps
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

# A 2:1 core has ten sites to a row (0.054 um sites, 0.27 um rows). The slot
# sets its size, and the netlist's fill is only reported.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [[ord::get_db] getLibs] 0] findSite $::env(PLACE_SITE)]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set sites $::env(CORE_SITES)
set rows $::env(CORE_ROWS)
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
if {abs($core_width - 2 * $core_height) > $site_width} {
    error "outline: $sites sites by $rows rows is not a 2:1 core"
}

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "outline: cells and SRAMs %.1f um2, core %.3f x %.3f um, %d rows of %d sites, %.2f%% used, die %.1f um2" \
    $cell_area $core_width $core_height $rows $sites [expr {100.0 * $cell_area / ($core_width * $core_height)}] \
    [expr {$die_width * $die_height}]]

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------

proc macros_matching {patterns} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[llength [lmap pattern $patterns { if {[string match $pattern $name]} { set pattern } else continue }]]} {
            lappend found $name
        }
    }
    lsort -dictionary $found
}

proc macro_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

set bank_a [macros_matching $::env(BANK_A_MACROS)]
set bank_b [macros_matching $::env(BANK_B_MACROS)]
set replica [macros_matching $::env(REPLICA_MACRO)]
set metric [macros_matching $::env(METRIC_MACRO)]
if {[llength $bank_a] != 3 || [llength $bank_b] != 3 || [llength $replica] != 1 || [llength $metric] != 1} {
    error "macros: expected 3 + 3 bank SRAMs, one replica and one metric SRAM"
}
lassign [macro_size [lindex $bank_a 0]] bank_width bank_height
lassign [macro_size $replica] replica_width replica_height
lassign [macro_size $metric] metric_width metric_height
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set keepout $::env(MACRO_PIN_KEEPOUT)

# The bank columns hang from the north edge as in 2.x, one M4 track below it,
# with their pins facing the channel between them. Below a column only 23 um
# of core remain, so the replica stands in the middle of the channel instead
# of at its foot, on the south edge, with its pins facing west. The channel
# holds each bank's halo and pin strip, the replica with its pin strip and
# halo, and an equal strip of logic on each side of the replica.
set west [expr {$margin + $::env(WEST_CHANNEL)}]
set top [expr {$margin + $core_height - 0.048}]
set bank_pitch [expr {$bank_height + $::env(BANK_GAP)}]
set bank_a_east [expr {$west + $bank_width}]
set bank_b_x [expr {$bank_a_east + $::env(BANK_CHANNEL)}]
foreach inst_a $bank_a inst_b $bank_b level {0 1 2} {
    set y [expr {$top - $level * $bank_pitch - $bank_height}]
    place_macro -macro_name $inst_a -location [list $west $y] -orientation MY
    place_macro -macro_name $inst_b -location [list $bank_b_x $y] -orientation R0
}

set logic_strip [expr {($::env(BANK_CHANNEL) - 2 * ($halo + $keepout) - ($replica_width + 2 * $halo + $keepout)) / 2}]
if {$logic_strip < 5} {
    error "macros: a channel of $::env(BANK_CHANNEL) um leaves [format %.2f $logic_strip] um of logic beside the replica"
}
set replica_x [expr {$bank_a_east + $halo + $keepout + $logic_strip + $keepout + $halo}]
set replica_x [expr {$margin + round(($replica_x - $margin) / $site_width) * $site_width}]
place_macro -macro_name $replica -location [list $replica_x $margin] -orientation R0
puts [format "macros: channel %.2f um, replica at x %.3f um, %.2f um of logic on each side" \
    $::env(BANK_CHANNEL) $replica_x $logic_strip]

place_macro -macro_name $metric \
    -location [list [expr {$margin + $core_width - $metric_width}] $margin] -orientation R0

set capture_east [expr {$bank_b_x + $bank_width + $::env(EAST_OF_BANKS)}]
if {abs($capture_east - $margin - $::env(CAPTURE_WIDTH)) > 0.01} {
    error "macros: the capture region ends at [format %.2f [expr {$capture_east - $margin}]] um, CAPTURE_WIDTH is $::env(CAPTURE_WIDTH)"
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
check_macros

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# a strip beyond the halo on each SRAM's pin edge, for hold buffers and pin access
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set y_min [$box yMin]
    set y_max [$box yMax]
    if {[$inst getOrient] eq "MY"} {
        set x_min [expr {[$box xMax] + round(($halo) * $dbu)}]
    } else {
        set x_min [expr {[$box xMin] - round(($halo + $keepout) * $dbu)}]
    }
    set blockage [odb::dbBlockage_create $block $x_min $y_min [expr {$x_min + round($keepout * $dbu)}] $y_max]
    $blockage setSoft
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Each signal pin keeps the edge, layer and shape that it has in the 2.x
# floorplan, and with them its order along the edge. West and east pins move
# with the bank columns, which hang from the north edge; north and south pins
# move east by the growth of the capture region.
proc read_pins {path} {
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp {\nPINS [0-9]+ ;(.*?)\nEND PINS} $text -> section]} {
        error "pins: no PINS section in $path"
    }
    if {![regexp {UNITS DISTANCE MICRONS ([0-9]+) ;} $text -> units]} {
        error "pins: no units in $path"
    }
    if {![regexp {DIEAREA \( 0 0 \) \( ([0-9]+) ([0-9]+) \)} $text -> width height]} {
        error "pins: no die in $path"
    }
    set pattern {- (\S+) \+ NET \S+ \+ DIRECTION \w+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\w+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)\s+\+ (?:PLACED|FIXED) \( (-?[0-9]+) (-?[0-9]+) \) N ;}
    set pins {}
    foreach {match name layer x_low y_low x_high y_high x y} [regexp -all -inline -- $pattern $section] {
        set centre_x [expr {($x + ($x_low + $x_high) / 2.0) / $units}]
        set centre_y [expr {($y + ($y_low + $y_high) / 2.0) / $units}]
        dict set pins $name [list [pin_edge $centre_x $centre_y [expr {double($width) / $units}] \
            [expr {double($height) / $units}]] $layer $centre_x $centre_y \
            [expr {double($x_high - $x_low) / $units}] [expr {double($y_high - $y_low) / $units}]]
    }
    return $pins
}

proc pin_edge {x y width height} {
    set distances [list [list west $x] [list east [expr {$width - $x}]] [list south $y] [list north [expr {$height - $y}]]]
    lindex [lsort -real -index 1 $distances] 0 0
}

# pin names of each edge, west to east or south to north
proc pin_order {pins} {
    set order {}
    foreach edge {west east south north} {
        set along [expr {$edge in {west east} ? 3 : 2}]
        set names [dict keys [dict filter $pins script {name pin} { expr {[lindex $pin 0] eq $edge} }]]
        set sorted [lsort -real -index 1 [lmap name $names { list $name [lindex [dict get $pins $name] $along] }]]
        dict set order $edge [lmap entry $sorted { lindex $entry 0 }]
    }
    return $order
}

set reference [read_pins $::env(WIDE_PIN_SOURCE)]
set shift_x $::env(WIDE_PIN_SHIFT_X)
set shift_y $::env(WIDE_PIN_SHIFT_Y)
dict for {name pin} $reference {
    lassign $pin edge layer x y width height
    switch $edge {
        west {
            set x [expr {$width / 2}]
            set y [expr {$y + $shift_y}]
        }
        east {
            set x [expr {$die_width - $width / 2}]
            set y [expr {$y + $shift_y}]
        }
        south {
            set x [expr {$x + $shift_x}]
            set y [expr {$height / 2}]
        }
        north {
            set x [expr {$x + $shift_x}]
            set y [expr {$die_height - $height / 2}]
        }
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
}

# Every signal pin must keep its edge and its order along it, and stand clear
# of the bank columns and the metric SRAM's strips.
write_def $::env(RESULTS_DIR)/floorplan.def
set placed [read_pins $::env(RESULTS_DIR)/floorplan.def]
set faults {}
if {[dict size $placed] != [dict size $reference]} {
    lappend faults "[dict size $placed] signal pins, [dict size $reference] in $::env(WIDE_PIN_SOURCE)"
}
set wanted_order [pin_order $reference]
set found_order [pin_order $placed]
foreach edge {west east south north} {
    if {[dict get $found_order $edge] ne [dict get $wanted_order $edge]} {
        lappend faults "the $edge edge holds [llength [dict get $found_order $edge]] pins out of the order of\
            [llength [dict get $wanted_order $edge]] in $::env(WIDE_PIN_SOURCE)"
    }
}
set metric_top [expr {$margin + $metric_height + $halo + $keepout}]
set metric_strip [expr {$margin + $core_width - $metric_width - $halo - $keepout}]
dict for {name pin} $placed {
    lassign $pin edge layer x y
    if {$edge in {west east} && ($y < $margin || $y > $margin + $core_height)} {
        lappend faults "$name at y [format %.3f $y] is beside the margin"
    }
    if {$edge eq "east" && $y < $metric_top} {
        lappend faults "$name at y [format %.3f $y] is beside the metric SRAM"
    }
    if {$edge in {north south} && $x < $capture_east} {
        lappend faults "$name at x [format %.3f $x] is over the capture region"
    }
    if {$edge in {north south} && $x > $margin + $core_width} {
        lappend faults "$name at x [format %.3f $x] is beside the margin"
    }
    if {$edge eq "south" && $x > $metric_strip} {
        lappend faults "$name at x [format %.3f $x] is under the metric SRAM"
    }
}
if {[llength $faults]} {
    error "pins: [join [lrange $faults 0 9] {; }]"
}
set clock_x [lindex [dict get $placed core_clk] 2]
puts [format "pins: %d signal pins on their 2.x edges in their 2.x order, core_clk %.2f um from the middle of the south edge" \
    [dict size $placed] [expr {$clock_x - $die_width / 2}]]

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

tapcell -distance $::env(TAPCELL_DISTANCE) \
    -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

report_design_area
write_db $::env(RESULTS_DIR)/floorplan.odb
write_def $::env(RESULTS_DIR)/floorplan.def
