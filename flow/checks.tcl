# ==============================================================================
# checks.tcl
# Stage checks that stop the flow
# ==============================================================================

# Every name in the constraints must match, so the file is read with its
# warnings held and any warning stops the stage.
proc read_constraints {file} {
    with_output_to_variable text { read_sdc $file }
    puts -nonewline $text
    set warnings [lsearch -all -inline -regexp [split $text "\n"] {(?i)^\s*\[?warning}]
    if {[llength $warnings]} {
        error "constraints: [llength $warnings] warnings while reading $file"
    }
}

# no unconstrained endpoint, unclocked register or missing port delay
proc check_constraints {} {
    with_output_to_variable text { check_setup -verbose }
    puts -nonewline $text
    if {[regexp {(?i)warning} $text]} {
        error "constraints: check_setup is not clean"
    }
}

# macros placed, fixed, inside the core, on the grid and apart
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros [lsearch -all -inline -exact -index 1 \
        [lmap inst [$block getInsts] { list $inst [[$inst getMaster] isBlock] }] 1]
    set faults {}
    foreach entry $macros {
        set inst [lindex $entry 0]
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "FIRM"} {
            lappend faults "$name is [$inst getPlacementStatus]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach other $macros {
            set other [lindex $other 0]
            if {$other eq $inst} continue
            set them [$other getBBox]
            if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] &&
                [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    if {![llength $macros]} {
        lappend faults "no macro found"
    }
    foreach fault $faults {
        puts "macro: $fault"
    }
    if {[llength $faults]} {
        error "macros: [llength $faults] illegal placements"
    }
}

# every supply pin on its net, and each net in one piece
proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        puts "supply: unconnected [lrange $open 0 9]"
        error "supply: [llength $open] supply pins are not on a supply net"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
}
