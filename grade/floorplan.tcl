# ==============================================================================
# floorplan.tcl
# Floorplan of the 1,250 MHz grade on the pins of release 1.x
# ==============================================================================

# The 1.0 floorplan runs unchanged: outline, macros, regions, keep-outs, pin
# regions and taps. The pin placer then places the grade's pins by its own
# netlist, so every signal pin is moved back onto its shape in the 1.0
# floorplan, which 1.1 and 1.2 kept, for the grade to drop into their slot.

source flow/floorplan.tcl

set file [open $::env(GRADE_PIN_SOURCE)]
set text [read $file]
close $file
if {![regexp {\nPINS [0-9]+ ;(.*?)\nEND PINS} $text -> pin_section]} {
    error "pins: no PINS section in $::env(GRADE_PIN_SOURCE)"
}
if {![regexp {UNITS DISTANCE MICRONS ([0-9]+) ;} $text -> def_units]} {
    error "pins: no units in $::env(GRADE_PIN_SOURCE)"
}

set pin_pattern {- (\S+) \+ NET \S+ \+ DIRECTION \w+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\w+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)\s+\+ (?:PLACED|FIXED) \( (-?[0-9]+) (-?[0-9]+) \) N ;}
set wanted {}
foreach {match name layer x_low y_low x_high y_high x y} [regexp -all -inline -- $pin_pattern $pin_section] {
    set scale [expr {1.0 / $def_units}]
    set centre_x [expr {($x + ($x_low + $x_high) / 2.0) * $scale}]
    set centre_y [expr {($y + ($y_low + $y_high) / 2.0) * $scale}]
    place_pin -pin_name $name -layer $layer -location [list $centre_x $centre_y] \
        -pin_size [list [expr {($x_high - $x_low) * $scale}] [expr {($y_high - $y_low) * $scale}]]
    dict set wanted $name [list $layer [expr {$x + $x_low}] [expr {$y + $y_low}] [expr {$x + $x_high}] [expr {$y + $y_high}]]
}

# Every signal pin must now lie exactly on its 1.0 shape.
set signal_pins 0
set wrong {}
set factor [expr {double($dbu) / $def_units}]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    incr signal_pins
    set name [$bterm getName]
    if {![dict exists $wanted $name]} {
        lappend wrong "$name is not in the 1.0 floorplan"
        continue
    }
    set boxes [lmap pin [$bterm getBPins] { lindex [$pin getBoxes] 0 }]
    lassign [dict get $wanted $name] layer x_low y_low x_high y_high
    set box [lindex $boxes 0]
    set found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set expected [list $layer {*}[lmap value [list $x_low $y_low $x_high $y_high] { expr {round($value * $factor)} }]]
    if {[llength $boxes] != 1 || $found ne $expected} {
        lappend wrong "$name is $found, not $expected"
    }
}
if {$signal_pins != [dict size $wanted] || [llength $wrong]} {
    error "pins: $signal_pins signal pins, [dict size $wanted] in the 1.0 floorplan; [join [lrange $wrong 0 9] {; }]"
}
puts "pins: $signal_pins signal pins placed on their 1.0 shapes"

write_db $::env(RESULTS_DIR)/floorplan.odb
write_def $::env(RESULTS_DIR)/floorplan.def
