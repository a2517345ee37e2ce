# ==============================================================================
# power_grid.tcl
# Release 2.1 grid: M8 lines and stacks at SRAMs
# ==============================================================================

source flow/power_grid.tcl

# ------------------------------------------------------------------------------
# M8 lines and stacks at the SRAMs of PDN_LP_MACROS
# ------------------------------------------------------------------------------

# M9 and every via to it are those of 2.0, so nothing here touches M9. The
# SRAM's stacks reach M9 only at the M9 straps, and M8 is broken over the
# macro, so its current runs along the thin M4 pins from the straps that are
# fed. M8 lines along the supply pin rows join the row's stacks under M8, more
# stacks from M4 to M8 stand between them, and the broken M8 straps over the
# macro are joined where nothing of another net is in the way.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set line_width [ord::microns_to_dbu $::env(PDN_LP_M8_WIDTH)]
set strap_width [ord::microns_to_dbu $::env(PDN_M8_WIDTH)]
set m8_clearance [ord::microns_to_dbu $::env(PDN_M8_SPACING)]
set stacks_per_gap $::env(PDN_LP_STACKS)
set margin [ord::microns_to_dbu 3]
set stack_layers {M4 M5 M6 M7 M8}

# New stacks move from the copied one by whole tracks of M5 and M7, the
# vertical layers of the stack.
proc gcd {a b} { expr {$b == 0 ? $a : [gcd $b [expr {$a % $b}]]} }
set pitch_m5 [[$tech findLayer M5] getPitch]
set pitch_m7 [[$tech findLayer M7] getPitch]
set stack_step [expr {$pitch_m5 * $pitch_m7 / [gcd $pitch_m5 $pitch_m7]}]

proc via_master {sbox} {
    set via [$sbox getBlockVia]
    if {$via eq "NULL"} { set via [$sbox getTechVia] }
    return $via
}

# supply shapes on routing layers in a box: net, layer and corners
proc supply_shapes {block x_low y_low x_high y_high} {
    set shapes {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        set name [$net getName]
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox xMax] < $x_low || [$sbox xMin] > $x_high || [$sbox yMax] < $y_low || [$sbox yMin] > $y_high} {
                    continue
                }
                if {![$sbox isVia]} {
                    lappend shapes [list $name [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] wire]
                    continue
                }
                lassign [$sbox getViaXY] x y
                foreach box [[via_master $sbox] getBoxes] {
                    set layer [$box getTechLayer]
                    if {[$layer getType] ne "ROUTING"} continue
                    lappend shapes [list $name [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] via]
                }
            }
        }
    }
    return $shapes
}

# A shape must keep the clearance from any other net. It may overlap its own
# net, but must leave no gap narrower than the clearance to a wire of its own,
# and where it overlaps, their edges must line up or lie a minimum step apart
# unless a larger wire of the net covers one of the two.
proc is_clear {shapes net layer x_low y_low x_high y_high space step} {
    foreach shape $shapes {
        lassign $shape other other_layer a b c d kind
        if {$other_layer ne $layer} continue
        if {$a >= $x_high + $space || $c <= $x_low - $space || $b >= $y_high + $space || $d <= $y_low - $space} continue
        if {$other ne $net} { return 0 }
        if {$a > $x_high || $c < $x_low || $b > $y_high || $d < $y_low} {
            if {$kind eq "wire"} { return 0 }
            continue
        }
        if {$a >= $x_high || $c <= $x_low || $b >= $y_high || $d <= $y_low} continue
        # Only shapes that each reach beyond the other leave steps in their union.
        set stepped [expr {($a < $x_low || $c > $x_high || $b < $y_low || $d > $y_high)
                           && ($x_low < $a || $x_high > $c || $y_low < $b || $y_high > $d)}]
        lassign $::m8_jogs jog_from jog_below
        foreach offset [list [expr {$a - $x_low}] [expr {$c - $x_high}] [expr {$b - $y_low}] [expr {$d - $y_high}]] {
            set length [expr {abs($offset)}]
            set jog [expr {$layer eq "M8" && $stepped && $length >= $jog_from && $length < $jog_below}]
            if {$offset != 0 && ($length < $step || $jog) && ![is_covered $shapes $net $layer $a $b $c $d]
                    && ![is_covered $shapes $net $layer $x_low $y_low $x_high $y_high]} {
                return 0
            }
        }
    }
    return 1
}

proc is_covered {shapes net layer x_low y_low x_high y_high} {
    foreach shape $shapes {
        lassign $shape other other_layer a b c d kind
        if {$other ne $net || $other_layer ne $layer || $kind ne "wire"} continue
        if {$a <= $x_low && $b <= $y_low && $c >= $x_high && $d >= $y_high
                && ($c - $a) * ($d - $b) > ($x_high - $x_low) * ($y_high - $y_low)} {
            return 1
        }
    }
    return 0
}

proc layer_clearance {tech layer width} {
    if {$layer eq "M8"} { return $::m8_clearance }
    return [[$tech findLayer $layer] getSpacing $width]
}

proc min_step {tech layer} {
    set rule [$tech findLayer $layer]
    return [expr {[$rule hasMinStep] ? [$rule getMinStep] : 0}]
}

set m8_step [min_step $tech M8]

# Where the other net's strap stands 0.07 um away, an M8 edge of 80 to 120 nm
# needs 80 nm of space (M8.S.5). PDN_LP_M8_JOGS (um, from and below) keeps the
# edges of new M8 shapes from lying that far from those of their own net.
set m8_jogs {0 0}
if {[info exists ::env(PDN_LP_M8_JOGS)] && $::env(PDN_LP_M8_JOGS) ne ""} {
    set m8_jogs [lmap value $::env(PDN_LP_M8_JOGS) { ord::microns_to_dbu $value }]
}

set macros {}
foreach pattern $::env(PDN_LP_MACROS) {
    set found [lsearch -all -inline -glob [lmap inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        $inst getName
    }] $pattern]
    if {[llength $found] == 0} {
        error "supply: no macro matches $pattern"
    }
    lappend macros {*}$found
}

# each net of PDN_LP_NET in turn, over the shapes of the nets before it
foreach supply_name $::env(PDN_LP_NET) {
    set supply [$block findNet $supply_name]
    if {$supply eq "NULL"} {
        error "supply: no net $supply_name"
    }
    if {[llength $macros]} {
        set swire [odb::dbSWire_create $supply ROUTED]
    }

    foreach name [lsort -unique $macros] {
        set inst [$block findInst $name]
        set bbox [$inst getBBox]
        set shapes [supply_shapes $block [expr {[$bbox xMin] - $margin}] [expr {[$bbox yMin] - $margin}] \
            [expr {[$bbox xMax] + $margin}] [expr {[$bbox yMax] + $margin}]]

        # Pin rows in the block's coordinates
        lassign [$inst getOrigin] origin_x origin_y
        set orient [$inst getOrient]
        if {$orient ni {R0 MX MY R180}} {
            error "supply: $name is turned ($orient)"
        }
        set x_sign [expr {$orient in {MY R180} ? -1 : 1}]
        set y_sign [expr {$orient in {MX R180} ? -1 : 1}]
        set rows {}
        foreach mpin [[[$inst getMaster] findMTerm $supply_name] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M4"} continue
                set x_ends [lsort -integer [list [expr {$origin_x + $x_sign * [$box xMin]}] [expr {$origin_x + $x_sign * [$box xMax]}]]]
                set y_ends [lsort -integer [list [expr {$origin_y + $y_sign * [$box yMin]}] [expr {$origin_y + $y_sign * [$box yMax]}]]]
                dict set rows [expr {([lindex $y_ends 0] + [lindex $y_ends 1]) / 2}] $x_ends
            }
        }
        if {[dict size $rows] == 0} {
            error "supply: $name has no $supply_name pin on M4"
        }

        # Stacks of the 1.0 grid on each pin row
        set stacks {}
        foreach wire [$supply getSWires] {
            foreach sbox [$wire getWires] {
                if {![$sbox isVia] || [[[via_master $sbox] getBottomLayer] getName] ne "M4"} continue
                lassign [$sbox getViaXY] x y
                if {![dict exists $rows $y]} continue
                lassign [dict get $rows $y] x_low x_high
                if {$x < $x_low || $x > $x_high} continue
                dict lappend stacks $y $x
            }
        }

        # The stack nearest the macro's centre is the one copied, without its via
        # to M9.
        set centre_x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
        set centre_y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
        set best {}
        dict for {y xs} $stacks {
            foreach x $xs {
                set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
                if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $x $y] }
            }
        }
        if {$best eq ""} {
            error "supply: no stack of the 1.0 grid on the pins of $name"
        }
        lassign $best - template_x template_y
        set template {}
        set via_layers {}
        foreach wire [$supply getSWires] {
            foreach sbox [$wire getWires] {
                if {[$sbox isVia]} {
                    lassign [$sbox getViaXY] x y
                    if {$x != $template_x || $y != $template_y} continue
                    set via [via_master $sbox]
                    set bottom [[$via getBottomLayer] getName]
                    if {$bottom ni [lrange $stack_layers 0 end-1]} continue
                    lappend via_layers $bottom
                    lappend template [list via $via [$sbox getWireShapeType]]
                } else {
                    set layer [[$sbox getTechLayer] getName]
                    if {$layer ni $stack_layers} continue
                    if {[$sbox xMin] + [$sbox xMax] != 2 * $template_x || [$sbox yMin] + [$sbox yMax] != 2 * $template_y} continue
                    lappend template [list wire [$sbox getTechLayer] [$sbox getWireShapeType] [expr {[$sbox xMin] - $template_x}] \
                        [expr {[$sbox yMin] - $template_y}] [expr {[$sbox xMax] - $template_x}] [expr {[$sbox yMax] - $template_y}]]
                }
            }
        }
        if {[lsort $via_layers] ne [lrange $stack_layers 0 end-1]} {
            error "supply: the stack at ($template_x, $template_y) on $name has vias from [lsort $via_layers], not from M4 to M8"
        }
        set template_shapes {}
        foreach shape [lsearch -all -inline -index 0 $shapes $supply_name] {
            lassign $shape - layer a b c d
            if {$layer ni $stack_layers} continue
            if {$a + $c != 2 * $template_x || $b + $d != 2 * $template_y} continue
            lappend template_shapes [list $layer [expr {$a - $template_x}] [expr {$b - $template_y}] \
                [expr {$c - $template_x}] [expr {$d - $template_y}]]
        }

        # M8 lines along the pin rows, each over the whole pads of the row's end
        # stacks
        set mesh $shapes
        set lined {}
        dict for {y ends} $rows {
            lassign $ends x_low x_high
            set b [expr {$y - $line_width / 2}]
            set d [expr {$y + $line_width / 2}]
            foreach shape $shapes {
                lassign $shape net layer left bottom right top
                if {$net ne $supply_name || $layer ne "M8" || $bottom < $b || $top > $d || $right < $x_low || $left > $x_high} continue
                set x_low [expr {min($x_low, $left)}]
                set x_high [expr {max($x_high, $right)}]
            }
            if {![is_clear $shapes $supply_name M8 $x_low $b $x_high $d $m8_clearance $m8_step]} continue
            odb::dbSBox_create $swire [$tech findLayer M8] $x_low $b $x_high $d STRIPE
            lappend shapes [list $supply_name M8 $x_low $b $x_high $d wire]
            lappend lined $y
        }

        # Broken M8 straps over the macro
        set straps {}
        foreach shape $mesh {
            lassign $shape net layer a b c d kind
            if {$net ne $supply_name || $kind ne "wire" || $layer ne "M8" || $d - $b != $strap_width} continue
            dict lappend straps [expr {($b + $d) / 2}] [list $a $c]
        }
        set joined 0
        dict for {y spans} $straps {
            if {$y < [$bbox yMin] || $y > [$bbox yMax]} continue
            set spans [lsort -integer -index 0 $spans]
            set reach [lindex $spans 0 1]
            foreach span [lrange $spans 1 end] {
                lassign $span a c
                set b [expr {$y - $strap_width / 2}]
                set d [expr {$y + $strap_width / 2}]
                if {$a > $reach && $reach < [$bbox xMax] && $a > [$bbox xMin] \
                        && [is_clear $shapes $supply_name M8 $reach $b $a $d $m8_clearance $m8_step]} {
                    odb::dbSBox_create $swire [$tech findLayer M8] $reach $b $a $d STRIPE
                    lappend shapes [list $supply_name M8 $reach $b $a $d wire]
                    incr joined
                }
                set reach [expr {max($reach, $c)}]
            }
        }

        # Stacks between those of the 1.0 grid on the lined rows
        set added 0
        set refused 0
        foreach y $lined {
            lassign [dict get $rows $y] x_low x_high
            set xs [lsort -integer -unique [dict get $stacks $y]]
            foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
                for {set part 1} {$part <= $stacks_per_gap} {incr part} {
                    set wanted [expr {$left + ($right - $left) * $part / ($stacks_per_gap + 1)}]
                    set x [expr {$template_x + $stack_step * round(double($wanted - $template_x) / $stack_step)}]
                    set fits 1
                    foreach shape $template_shapes {
                        lassign $shape layer a b c d
                        set a [expr {$x + $a}]
                        set c [expr {$x + $c}]
                        if {$layer eq "M4" && ($a < $x_low || $c > $x_high)} { set fits 0 }
                        set space [layer_clearance $tech $layer [expr {min($c - $a, $d - $b)}]]
                        if {![is_clear $shapes $supply_name $layer $a [expr {$y + $b}] $c [expr {$y + $d}] $space \
                            [min_step $tech $layer]]} { set fits 0 }
                    }
                    if {!$fits} {
                        incr refused
                        continue
                    }
                    foreach part_of_stack $template {
                        if {[lindex $part_of_stack 0] eq "via"} {
                            lassign $part_of_stack - via type
                            odb::dbSBox_create $swire $via $x $y $type
                        } else {
                            lassign $part_of_stack - layer type a b c d
                            odb::dbSBox_create $swire $layer [expr {$x + $a}] [expr {$y + $b}] [expr {$x + $c}] [expr {$y + $d}] $type
                        }
                    }
                    foreach shape $template_shapes {
                        lassign $shape layer a b c d
                        lappend shapes [list $supply_name $layer [expr {$x + $a}] [expr {$y + $b}] [expr {$x + $c}] [expr {$y + $d}] via]
                    }
                    incr added
                }
            }
        }
        puts "supply: $name: $joined M8 strap gaps joined, [llength $lined] of [dict size $rows] $supply_name pin rows lined on M8,\
            $added stacks M4 to M8 added, $refused refused"
    }
}

check_supplies
write_db $::env(RESULTS_DIR)/power_grid.odb
