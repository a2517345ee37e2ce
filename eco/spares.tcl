# ==============================================================================
# spares.tcl
# Spare cell groups on a grid over the core
# ==============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Group masters
# ------------------------------------------------------------------------------

set group_cells {}
foreach entry $::env(SPARE_CELLS) {
    lassign [split $entry :] kind master_name count
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL" || ![string is integer -strict $count] || $count < 1} {
        error "spares: bad entry $entry, or no master $master_name in the LEFs"
    }
    lappend group_cells $kind $master $count
}
set tie_master [[ord::get_db] findMaster $::env(SPARE_TIE_CELL)]
if {$tie_master eq "NULL"} {
    error "spares: no master $::env(SPARE_TIE_CELL) in the LEFs"
}
set tie_pin [lindex [lmap mterm [$tie_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} { set mterm } else continue
}] 0]

# ------------------------------------------------------------------------------
# Keep-out boxes
# ------------------------------------------------------------------------------

proc micron_box {box} {
    global dbu
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }
}

set core [micron_box [$block getCoreArea]]
lassign $core core_x_min core_y_min core_x_max core_y_max
set halo [lindex $::env(MACRO_PLACE_HALO) 0]

set keepouts {}
set bank_a {}
set bank_b {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [micron_box [$inst getBBox]] x_min y_min x_max y_max
    lappend keepouts [list [expr {$x_min - $halo}] [expr {$y_min - $halo}] \
        [expr {$x_max + $halo}] [expr {$y_max + $halo}]]
    foreach pattern $::env(BANK_A_MACROS) {
        if {[string match $pattern [$inst getName]]} { lappend bank_a [list $x_min $y_min $x_max $y_max] }
    }
    foreach pattern $::env(BANK_B_MACROS) {
        if {[string match $pattern [$inst getName]]} { lappend bank_b [list $x_min $y_min $x_max $y_max] }
    }
}
if {![llength $bank_a] || ![llength $bank_b]} {
    error "spares: no bank SRAMs match $::env(BANK_A_MACROS) and $::env(BANK_B_MACROS)"
}

# pin keep-out strips of the floorplan
foreach blockage [$block getBlockages] {
    lappend keepouts [micron_box [$blockage getBBox]]
}

# Capture channels: the port channel west of bank A and the channel between
# the banks run the full core height, and the whole capture width is closed
# beside the bank columns.
set bank_a_west [tcl::mathfunc::min {*}[lmap box $bank_a { lindex $box 0 }]]
set bank_a_east [tcl::mathfunc::max {*}[lmap box $bank_a { lindex $box 2 }]]
set bank_b_west [tcl::mathfunc::min {*}[lmap box $bank_b { lindex $box 0 }]]
set bank_foot [tcl::mathfunc::min {*}[lmap box [concat $bank_a $bank_b] { lindex $box 1 }]]
lappend keepouts [list $core_x_min $core_y_min $bank_a_west $core_y_max]
lappend keepouts [list $bank_a_east $core_y_min $bank_b_west $core_y_max]
lappend keepouts [list $core_x_min [expr {$bank_foot - $halo}] \
    [expr {$core_x_min + $::env(CAPTURE_WIDTH)}] $core_y_max]

# ------------------------------------------------------------------------------
# Grid points
# ------------------------------------------------------------------------------

set reach $::env(SPARE_REACH)
set pitch_x [expr {($core_x_max - $core_x_min) / $::env(SPARE_COLUMNS)}]
set pitch_y [expr {($core_y_max - $core_y_min) / $::env(SPARE_ROWS)}]
set points {}
set dropped 0
for {set column 0} {$column < $::env(SPARE_COLUMNS)} {incr column} {
    for {set row 0} {$row < $::env(SPARE_ROWS)} {incr row} {
        set x [expr {$core_x_min + ($column + 0.5) * $pitch_x}]
        set y [expr {$core_y_min + ($row + 0.5) * $pitch_y}]
        set blocked 0
        foreach box $keepouts {
            lassign $box x_min y_min x_max y_max
            if {$x + $reach > $x_min && $x - $reach < $x_max && $y + $reach > $y_min && $y - $reach < $y_max} {
                set blocked 1
                break
            }
        }
        if {$blocked} {
            incr dropped
        } else {
            lappend points [list $column $row $x $y]
        }
    }
}
puts [format "spares: grid %d x %d, pitch %.3f x %.3f um, %d points kept, %d dropped" \
    $::env(SPARE_COLUMNS) $::env(SPARE_ROWS) $pitch_x $pitch_y [llength $points] $dropped]
if {[llength $points] != $::env(SPARE_GROUPS)} {
    error "spares: [llength $points] grid points kept, SPARE_GROUPS expects $::env(SPARE_GROUPS)"
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

set spares {}
set flops {}
foreach point $points {
    lassign $point column row x y
    set group spare_${column}_${row}
    set location [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]

    set tie [odb::dbInst_create $block $tie_master ${group}_tie]
    set low [odb::dbNet_create $block ${group}_low]
    [$tie findITerm [$tie_pin getName]] connect $low
    lappend spares [list $tie $x $y]

    foreach {kind master count} $group_cells {
        for {set index 1} {$index <= $count} {incr index} {
            set inst [odb::dbInst_create $block $master ${group}_${kind}_${index}]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getIoType] ne "INPUT"} continue
                if {[$mterm getSigType] eq "CLOCK"} {
                    lappend flops $iterm
                } elseif {[$mterm getSigType] eq "SIGNAL"} {
                    $iterm connect $low
                }
            }
            lappend spares [list $inst $x $y]
        }
    }
}
foreach entry $spares {
    set inst [lindex $entry 0]
    $inst setLocation {*}[lmap value [lrange $entry 1 2] { expr {round($value * $dbu)} }]
    $inst setPlacementStatus PLACED
}
global_connect

# ------------------------------------------------------------------------------
# Legal placement
# ------------------------------------------------------------------------------

# Every existing instance is locked while the spares are legalized, and gets
# its own status back afterwards.
set spare_names [lmap entry $spares { [lindex $entry 0] getName }]
set spare_set [dict create]
foreach name $spare_names { dict set spare_set $name 1 }
set saved {}
foreach inst [$block getInsts] {
    if {[dict exists $spare_set [$inst getName]]} continue
    lappend saved $inst [$inst getPlacementStatus] [$inst getLocation]
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach {inst status location} $saved {
    $inst setPlacementStatus $status
}

set moved 0
foreach {inst status location} $saved {
    if {[$inst getLocation] ne $location} {
        incr moved
    }
}
if {$moved} {
    error "spares: $moved existing instances moved"
}

# A level may allow the legalized cells further from their point than the
# reach that keeps the points clear of the macros.
set place_reach $reach
if {[info exists ::env(SPARE_PLACE_REACH)] && $::env(SPARE_PLACE_REACH) ne ""} {
    set place_reach $::env(SPARE_PLACE_REACH)
}
set far 0
foreach entry $spares {
    lassign $entry inst x y
    lassign [micron_box [$inst getBBox]] x_min y_min x_max y_max
    if {$x_min < $x - $place_reach || $x_max > $x + $place_reach || $y_min < $y - $place_reach || $y_max > $y + $place_reach} {
        puts "spares: [$inst getName] lies outside $place_reach um of its grid point"
        incr far
    }
}
if {$far} {
    error "spares: $far spare cells beyond their reach"
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Flop clocks
# ------------------------------------------------------------------------------

# The leaves are found by following the clock through the tree buffers and
# the units' root gates, so that each spare flop takes a short stub to the
# nearest leaf and no leaf gathers many flops. A leaf must drive only
# registers, so a net that feeds a leaf clock gate or another buffer is
# passed over.
proc root_gate {inst} {
    foreach pattern $::env(SPARE_ROOT_GATES) {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

set clock_net [$block findNet $::env(SPARE_CLOCK)]
if {$clock_net eq "NULL"} {
    error "spares: no net $::env(SPARE_CLOCK)"
}
set tree_buffers $::env(SPARE_TREE_BUFFERS)
set frontier [list $clock_net]
set sinks {}
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        set registers {}
        set leaf 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[lsearch -exact $tree_buffers [$master getName]] >= 0 || [root_gate $inst]} {
                set leaf 0
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            } elseif {[$master isSequential] && ![drives_clock $inst]} {
                lappend registers $iterm
            } else {
                set leaf 0
            }
        }
        set driver [$net getFirstOutput]
        if {$leaf && [llength $registers] && $driver ne "NULL" \
                && [lsearch -exact $tree_buffers [[[$driver getInst] getMaster] getName]] >= 0} {
            foreach iterm $registers {
                lappend sinks $net {*}[$iterm getAvgXY]
            }
        }
    }
    set frontier $next
}
if {![llength $sinks]} {
    error "spares: no leaf of the $::env(SPARE_CLOCK) tree"
}

set longest 0.0
set leaf_loads [dict create]
foreach iterm $flops {
    lassign [$iterm getAvgXY] found x y
    set best {}
    foreach {net found sink_x sink_y} $sinks {
        set distance [expr {double(abs($sink_x - $x) + abs($sink_y - $y)) / $dbu}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $net $distance]
        }
    }
    lassign $best net distance
    $iterm connect $net
    dict lappend leaf_loads [$net getName] [format %.1f $distance]
    set longest [expr {max($longest, $distance)}]
}
dict for {net distances} $leaf_loads {
    puts "spares: leaf $net takes [llength $distances] spare flops at $distances um"
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

puts [format "spares: %d groups, %d cells with their ties, %d flops on %d clock leaves" \
    [llength $points] [llength $spares] [llength $flops] [dict size $leaf_loads]]
puts [format "spares: longest distance from a spare flop to a sink of its leaf %.1f um" $longest]
