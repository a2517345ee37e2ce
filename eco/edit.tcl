# ==============================================================================
# edit.tcl
# Settings copies and spare cells on the 1.0 layout
# ==============================================================================

source flow/corners.tcl
source flow/checks.tcl
read_db $::env(ECO_START)

source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set db [ord::get_db]

# Every instance of the start database keeps its place: only the cells made
# here are legalized.
set start_status {}
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}

remove_fillers
global_route -start_incremental

# ------------------------------------------------------------------------------
# Netlist traversal
# ------------------------------------------------------------------------------

proc is_passing {master} {
    regexp {^(BUF|HB|INV)} [$master getName]
}

proc is_sequential {master} {
    expr {[$master isBlock] || [regexp {^(SDF|DFF|ASYNC|DHL|DLL|ICG)} [$master getName]]}
}

proc signal_iterms {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm getIoType] eq $direction} {
            lappend found $iterm
        }
    }
    return $found
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Nets of a clock from its port through the tree's buffers and the clock
# gates, with the flops and macros they clock.
proc clock_nets {net} {
    set nets [dict create]
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $nets [$net getName]]} continue
        dict set nets [$net getName] 1
        foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[is_passing $master] || ([regexp {^ICG} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK")} {
                foreach output [signal_iterms $inst OUTPUT] {
                    if {[$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return $nets
}

set core_nets [clock_nets [[$block findBTerm core_clk] getNet]]
set axi_nets [clock_nets [[$block findBTerm axi_aclk] getNet]]

proc clock_domain {inst} {
    global core_nets axi_nets
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {CLK clk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[dict exists $core_nets [$net getName]]} {
            return core
        }
        if {[dict exists $axi_nets [$net getName]]} {
            return axi
        }
    }
    return other
}

# Clock domains of the registers, macros and ports that a load pin reaches
proc cone_domains {start} {
    set domains [dict create]
    set seen [dict create]
    set queue [list $start]
    while {[llength $queue]} {
        set iterm [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set inst [$iterm getInst]
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        if {[is_sequential [$inst getMaster]]} {
            dict set domains [clock_domain $inst] 1
            continue
        }
        foreach output [signal_iterms $inst OUTPUT] {
            set net [$output getNet]
            if {$net eq "NULL"} continue
            if {[llength [$net getBTerms]]} {
                dict set domains port 1
            }
            lappend queue {*}[net_loads $net]
        }
    }
    return [dict keys $domains]
}

# ------------------------------------------------------------------------------
# Settings copies
# ------------------------------------------------------------------------------

# Register names must be those that synthesis gives the patched RTL, so that
# the equivalence proof pairs them.
set file [open $::env(ECO_NETLIST)]
set netlist [read $file]
close $file

set flop_master [$db findMaster $::env(ECO_COPY_FLOP)]
set inverter_master [$db findMaster $::env(ECO_COPY_INVERTER)]
set made {}
set copies 0
set moved_loads 0
set clones 0

proc new_net {name} {
    global block
    return [odb::dbNet_create $block $name]
}

proc place_at {inst x y} {
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

proc pin_centre {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [llength $iterms]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Leaf nets under a root clock gate, through buffers only, so that a copy is
# clocked like the registers that read it
proc leaf_nets {gate} {
    global block
    set inst [$block findInst $gate]
    if {$inst eq "NULL"} {
        error "eco: no clock gate $gate"
    }
    set leaves {}
    set queue [list [[$inst findITerm GCLK] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set flops {}
        foreach iterm [net_loads $net] {
            set master [[$iterm getInst] getMaster]
            if {[is_passing $master]} {
                lappend queue [[lindex [signal_iterms [$iterm getInst] OUTPUT] 0] getNet]
            } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
                lappend flops $iterm
            }
        }
        if {[llength $flops]} {
            lappend leaves [list $net [pin_centre $flops]]
        }
    }
    return $leaves
}

proc nearest_leaf {leaves x y} {
    set best ""
    set distance 1e30
    foreach leaf $leaves {
        lassign [lindex $leaf 1] lx ly
        set d [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$d < $distance} {
            set distance $d
            set best [lindex $leaf 0]
        }
    }
    return $best
}

# Moves the loads of net that reach only core registers to target, which
# carries the same value from the copy. A buffer or inverter that feeds both
# clocks is cloned onto the copy's side.
proc split_loads {net target tag} {
    global moved_loads clones made block
    foreach iterm [net_loads $net] {
        set domains [cone_domains $iterm]
        if {$domains eq "core"} {
            $iterm disconnect
            $iterm connect $target
            incr moved_loads
        } elseif {"core" in $domains} {
            set inst [$iterm getInst]
            if {![is_passing [$inst getMaster]] || [llength [signal_iterms $inst INPUT]] != 1} {
                error "eco: [$inst getName] feeds both clocks and cannot be cloned"
            }
            set clone [odb::dbInst_create $block [$inst getMaster] "eco_clone_$tag\_[incr clones]"]
            lappend made $clone
            set box [$inst getBBox]
            place_at $clone [$box xMin] [$box yMin]
            [lindex [signal_iterms $clone INPUT] 0] connect $target
            set output [new_net "[$clone getName]_out"]
            [lindex [signal_iterms $clone OUTPUT] 0] connect $output
            split_loads [[lindex [signal_iterms $inst OUTPUT] 0] getNet] $output $tag
        }
    }
}

foreach {source copy gate} $::env(ECO_COPIES) {
    set leaves [leaf_nets $gate]
    set bits 0
    # Names in the database keep the netlist's escaped brackets.
    set pattern [format {^%s\\\[(\d+)\\\]\$} [string map {. \\.} $source]]
    foreach inst [$block getInsts] {
        if {![regexp $pattern [$inst getName] -> bit]} continue
        incr bits
        set name [format {%s\[%d\]$_DFF_P_} $copy $bit]
        if {[string first [format {\%s[%d]$_DFF_P_ } $copy $bit] $netlist] < 0} {
            error "eco: the patched netlist has no register $name"
        }

        # The source flop has only QN, and so has the copy, so the copy's QN
        # replaces the source's QN wherever the core reads it.
        set source_net [[$inst findITerm QN] getNet]
        set flop [odb::dbInst_create $block $flop_master $name]
        set inverter [odb::dbInst_create $block $inverter_master "eco_copy_inverter_[incr copies]"]
        lappend made $flop $inverter
        set true_net [new_net "eco_copy_d_$copies"]
        set copy_net [new_net "eco_copy_qn_$copies"]
        [$flop findITerm QN] connect $copy_net
        split_loads $source_net $copy_net $copies
        [$inverter findITerm A] connect $source_net
        [$inverter findITerm Y] connect $true_net
        [$flop findITerm D] connect $true_net

        if {![llength [net_loads $copy_net]]} {
            error "eco: no core logic reads $source\[$bit\]"
        }
        lassign [pin_centre [net_loads $copy_net]] x y
        place_at $flop $x $y
        place_at $inverter $x $y
        [$flop findITerm CLK] connect [nearest_leaf $leaves $x $y]
    }
    if {!$bits} {
        error "eco: no register $source"
    }
    puts "eco: $source copied to $copy, $bits bits"
}
puts "eco: $copies copies, $moved_loads loads moved, $clones cells cloned"

# ------------------------------------------------------------------------------
# Placement of the copies
# ------------------------------------------------------------------------------

set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name] && [dict get $start_status $name] ne [$inst getPlacementStatus]} {
        incr moved
    }
}
puts "eco: [llength $made] cells added for the copies, $moved start cells changed status"
if {$moved} {
    error "eco: start cells changed status"
}

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# The spares are legalized with every other cell locked, the copies too.
source eco/spares.tcl

# ------------------------------------------------------------------------------
# Routes
# ------------------------------------------------------------------------------

global_route -end_incremental

set report $::env(RESULTS_DIR)/reports/eco_edit_drc.rpt
file mkdir [file dirname $report]
detailed_route -output_drc $report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -or_seed $::env(ROUTE_SEED) -verbose 1

set markers 0
if {[file exists $report]} {
    set file [open $report]
    set markers [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}
puts "drc: $markers router violations"

write_db $::env(RESULTS_DIR)/eco_edit.odb
