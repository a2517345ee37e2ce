# ==============================================================================
# ir_report.tcl
# Static IR drop of each supply net
# ==============================================================================

set_thread_count $::env(IR_THREADS)

# ------------------------------------------------------------------------------
# Design at the typical corner
# ------------------------------------------------------------------------------

foreach liberty $::env(IR_LIBERTY) {
    read_liberty $liberty
}
read_db $::env(IR_DATABASE)
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

proc outline {box} {
    set microns [[ord::get_db_block] getDbUnitsPerMicron]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        format %.3f [expr {double($value) / $microns}]
    }
}

puts "die [outline [$block getDieArea]]"

# ------------------------------------------------------------------------------
# Grid and feed points
# ------------------------------------------------------------------------------

# Every supply net of the database needs feed points, and each point must lie
# on a wire of its net on the net's top layer, where the solver attaches it.
set supplies {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        lappend supplies [$net getName]
    }
}
if {![llength $supplies]} {
    error "ir: the database has no supply net"
}

foreach name $supplies {
    set net [$block findNet $name]
    set count [dict create]
    set top ""
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                dict incr count via
                continue
            }
            set layer [$box getTechLayer]
            dict incr count [$layer getName]
            if {$top eq "" || [$layer getRoutingLevel] > [$top getRoutingLevel]} {
                set top $layer
            }
        }
    }
    if {$top eq ""} {
        error "ir: $name has no grid wires"
    }
    dict for {layer wires} $count {
        puts "grid $name $layer $wires"
    }
    dict set top_layer $name $top
    dict set feeds $name {}
}

set file [open $::env(IR_SOURCES)]
set lines [split [string trim [read $file]] "\n"]
close $file
foreach line $lines {
    lassign $line name layer x y
    if {![dict exists $feeds $name]} {
        error "ir: feed point on $name, which is no supply net of the database"
    }
    set top [dict get $top_layer $name]
    if {$layer ne [$top getName]} {
        error "ir: feed point ($x, $y) of $name is on $layer, but the net's top layer is [$top getName]"
    }
    set px [expr {round($x * $microns)}]
    set py [expr {round($y * $microns)}]
    set size 0
    foreach wire [[$block findNet $name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $top} {
                continue
            }
            if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
                set size [expr {max($size, min([$box getDX], [$box getDY]))}]
            }
        }
    }
    if {$size == 0} {
        error "ir: feed point ($x, $y) of $name lies on no $layer wire of the net"
    }
    set size [expr {double($size) / $microns}]
    dict lappend feeds $name [list $x $y $size]
    puts "source $name $layer $x $y $size"
}

foreach name $supplies {
    if {![llength [dict get $feeds $name]]} {
        error "ir: $name has no feed point"
    }
}

# ------------------------------------------------------------------------------
# Workload power
# ------------------------------------------------------------------------------

read_sdc $::env(IR_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(IR_RCX_RULES)

read_vcd -nets -scope $::env(IR_SCOPE) $::env(IR_ACTIVITY)
report_activity_annotation
report_power -digits 6

# The SRAM views give little access power, so each macro gets the access
# power that the specification assumes on top of its Liberty power.
set added [expr {$::env(IR_SRAM_POWER_MW) * 1e-3}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set liberty [lindex [sta::instance_power [sta::find_instance $name] [sta::cmd_scene]] 3]
    set_pdnsim_inst_power -inst $name -power [expr {$liberty + $added}]
    puts [format "sram %s %s %.6f %.6f %s" $name [[$inst getMaster] getName] [expr {$liberty * 1e3}] \
        [expr {$added * 1e3}] [outline [$inst getBBox]]]
}

# ------------------------------------------------------------------------------
# Grid resistance
# ------------------------------------------------------------------------------

source $::env(IR_LAYER_RC)
foreach {layer resistance} $::env(IR_GRID_LAYER_RC) {
    set_layer_rc -layer $layer -resistance $resistance
}
report_layer_rc

# ------------------------------------------------------------------------------
# Drop of each net
# ------------------------------------------------------------------------------

file mkdir $::env(IR_OUTPUT)
foreach name $supplies {
    set net [$block findNet $name]
    set volts [expr {[$net getSigType] eq "POWER" ? $::env(IR_SUPPLY_VOLTS) : 0.0}]
    set_pdnsim_net_voltage -net $name -voltage $volts
    puts "supply $name [$net getSigType] $volts"

    set sources $::env(IR_OUTPUT)/$name.vsrc
    set file [open $sources w]
    foreach feed [dict get $feeds $name] {
        lassign $feed x y size
        puts $file "$x, $y, $size, $volts"
    }
    close $file

    analyze_power_grid -net $name -vsrc $sources -voltage_file $::env(IR_OUTPUT)/$name.voltage.csv \
        -error_file $::env(IR_OUTPUT)/$name.errors.txt
    puts "solved $name"
}
