# ==============================================================================
# edit.tcl
# Weak-pass memory rewired from 1.1 spare cells
# ==============================================================================

source flow/corners.tcl
read_db $::env(ECO12_START)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# ------------------------------------------------------------------------------
# Netlist queries
# ------------------------------------------------------------------------------

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

proc find_iterm {name} {
    set slash [string last / $name]
    set inst [$::block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        error "eco: no instance for $name"
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
        error "eco: no pin $name"
    }
    return $iterm
}

proc driver_inst {net} {
    set iterm [$net getFirstOutput]
    if {$iterm eq "NULL"} {
        error "eco: net [$net getName] has no driver"
    }
    return [$iterm getInst]
}

# Instances in the fan-in of a net, through DEPTH levels of logic
proc fan_in {net depth} {
    set found {}
    set frontier [list $net]
    for {set level 0} {$level <= $depth} {incr level} {
        set next {}
        foreach item $frontier {
            set driver [$item getFirstOutput]
            if {$driver eq "NULL"} continue
            set inst [$driver getInst]
            lappend found [$inst getName]
            if {[[$inst getMaster] isSequential]} continue
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set frontier $next
    }
    return $found
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    expr {double(abs($ax - $bx) + abs($ay - $by)) / $::dbu}
}

# ------------------------------------------------------------------------------
# Signals of the 1.1 netlist
# ------------------------------------------------------------------------------

# Synthesis named these nets. Each is checked against the registers that it
# must come from, so a different 1.1 netlist stops the edit here. The
# database keeps the backslashes of bus names, hence the loose patterns.
set magnitude_ok [find_net $::env(ECO12_MAGNITUDE_OK)]
set update_n     [find_net $::env(ECO12_UPDATE_N)]
set lock_clear_n [find_net $::env(ECO12_LOCK_CLEAR_N)]
set acq_load_n   [find_net $::env(ECO12_ACQ_LOAD_N)]

proc expect_fan_in {net depth pattern} {
    foreach name [fan_in $net $depth] {
        if {[string match $pattern $name]} {
            return
        }
    }
    error "eco: net [$net getName] does not come from $pattern"
}

expect_fan_in $magnitude_ok 1 {u_refine.magnitude*31*}
expect_fan_in $magnitude_ok 2 {u_refine.track_min_setting*31*}
expect_fan_in $update_n 2 {u_refine.step*0*}
if {[[driver_inst $lock_clear_n] getName] ne {u_sequencer.lock_clear$_DFF_P_}} {
    error "eco: [$lock_clear_n getName] is not the lock clear register's output"
}
if {[[driver_inst $acq_load_n] getName] ne {u_sequencer.acq_load$_DFF_P_}} {
    error "eco: [$acq_load_n getName] is not the acquisition load register's output"
}

# The pins that read the lock decision: track_ok's and est_lock's next state
set kept_loads {}
foreach name $::env(ECO12_KEPT_LOADS) register {u_refine.track_ok* u_refine.est_lock*} {
    set iterm [find_iterm $name]
    if {[$iterm getNet] ne $magnitude_ok} {
        error "eco: $name is not on [$magnitude_ok getName]"
    }
    set reaches 0
    foreach endpoint [$block getInsts] {
        if {![string match $register [$endpoint getName]]} continue
        set data [[$endpoint findITerm D] getNet]
        if {[lsearch -exact [fan_in $data 3] [[$iterm getInst] getName]] >= 0} {
            set reaches 1
        }
    }
    if {!$reaches} {
        error "eco: $name does not feed $register"
    }
    lappend kept_loads $iterm
}

# ------------------------------------------------------------------------------
# Spare flop
# ------------------------------------------------------------------------------

# The memory is a refinement register, so its flop must sit on a leaf behind
# the refinement unit's root gate: a flop behind another gate would miss its
# loads, and the equivalence proof pairs registers by their clock.
set gate [$block findInst $::env(ECO12_FLOP_GATE)]
if {$gate eq "NULL"} {
    error "eco: no root gate $::env(ECO12_FLOP_GATE)"
}
set leaves {}
set frontier {}
foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal]} {
        lappend frontier [$iterm getNet]
    }
}
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        lappend leaves [$net getName]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[lsearch -exact $::env(SPARE_TREE_BUFFERS) [[$inst getMaster] getName]] >= 0} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
    }
    set frontier $next
}

set logic_center [center [driver_inst $magnitude_ok]]
set flop {}
foreach inst [$block getInsts] {
    if {![string match spare_*_flop_* [$inst getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || [lsearch -exact $leaves [$clock getName]] < 0} continue
    set reach [distance [center $inst] $logic_center]
    if {$flop eq "" || $reach < [lindex $flop 1]} {
        set flop [list $inst $reach]
    }
}
if {$flop eq ""} {
    error "eco: no spare flop on a leaf of $::env(ECO12_FLOP_GATE)"
}
lassign $flop flop reach
puts [format "eco: memory flop %s on leaf %s, %.1f um from the decision logic" \
    [$flop getName] [[[$flop findITerm CLK] getNet] getName] $reach]

# ------------------------------------------------------------------------------
# Spare gates
# ------------------------------------------------------------------------------

# The lock decision's gates come from the group nearest the compare, and the
# memory's next-state gates from the flop's own group.
set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_\d+_\d+)_tie$} [$inst getName] -> group]} {
        lappend groups [list $group [distance [center $inst] $logic_center]]
    }
}
set group [lindex [lsort -real -index 1 $groups] 0 0]
puts [format "eco: decision gates from group %s, %.1f um from the decision logic" $group \
    [lindex [lsort -real -index 1 $groups] 0 1]]
regexp {^(spare_\d+_\d+)_flop_\d+$} [$flop getName] -> memory_group
if {$memory_group eq $group} {
    error "eco: the memory flop's group $group also holds the decision gates"
}
puts "eco: memory gates from group $memory_group"

proc spare {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no spare cell $name"
    }
    return $inst
}

set kept_nor    [spare ${group}_nor2_1]
set kept_inv    [spare ${group}_inv_1]
set low_inv     [spare ${group}_inv_2]
set clear_inv   [spare ${group}_inv_3]
set update_nor  [spare ${group}_nor2_2]
set hold_nor    [spare ${memory_group}_nor2_1]
set select_ao   [spare ${memory_group}_ao21_1]
set clear_oa    [spare ${memory_group}_oa21_1]

# ------------------------------------------------------------------------------
# Rewiring
# ------------------------------------------------------------------------------

# Each used input leaves its group's tie net, and the rest stay tied. The
# OA21's A2 stays tied low, so the gate is an AND of A1 and B.
set changed [dict create]
set used {}

proc mark {net} {
    dict set ::changed [$net getName] 1
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    mark $net
    return $net
}

proc wire {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        mark $old
        $iterm disconnect
    }
    $iterm connect $net
    mark $net
    if {[lsearch -exact $::used [$inst getName]] < 0} {
        lappend ::used [$inst getName]
    }
}

set weak_pass_n   [new_net eco_weak_pass_n]
set lock_kept_n   [new_net eco_lock_kept_n]
set lock_kept     [new_net eco_lock_kept]
set magnitude_low [new_net eco_magnitude_low]
set lock_clear    [new_net eco_lock_clear]
set update_now    [new_net eco_update_now]
set weak_hold     [new_net eco_weak_hold]
set weak_select   [new_net eco_weak_select]
set weak_next     [new_net eco_weak_next]

# lock_kept = magnitude_ok | !weak_pass
wire $kept_nor A $magnitude_ok
wire $kept_nor B $weak_pass_n
wire $kept_nor Y $lock_kept_n
wire $kept_inv A $lock_kept_n
wire $kept_inv Y $lock_kept
foreach iterm $kept_loads {
    $iterm disconnect
    $iterm connect $lock_kept
}
mark $magnitude_ok

# weak_pass next = !acq_load & (update_now ? !magnitude_ok : weak_pass),
# where update_now = UPDATE & !lock_clear
wire $low_inv A $magnitude_ok
wire $low_inv Y $magnitude_low
wire $clear_inv A $lock_clear_n
wire $clear_inv Y $lock_clear
wire $update_nor A $update_n
wire $update_nor B $lock_clear
wire $update_nor Y $update_now
wire $hold_nor A $update_now
wire $hold_nor B $weak_pass_n
wire $hold_nor Y $weak_hold
wire $select_ao A1 $update_now
wire $select_ao A2 $magnitude_low
wire $select_ao B $weak_hold
wire $select_ao Y $weak_select
wire $clear_oa A1 $weak_select
wire $clear_oa B $acq_load_n
wire $clear_oa Y $weak_next
wire $flop D $weak_next
wire $flop QN $weak_pass_n

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

# The changed nets lose their wiring here and are routed again alone.
foreach name [dict keys $changed] {
    set net [find_net $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

set file [open $::env(ECO12_BUILD)/changed_nets.txt w]
puts $file [join [lsort [dict keys $changed]] \n]
close $file

set file [open $::env(ECO12_BUILD)/used_spares.txt w]
foreach name [lsort $used] {
    set inst [$block findInst $name]
    set register [expr {$inst eq $flop ? "u_refine.weak_pass" : ""}]
    puts $file [string trim "$name [[$inst getMaster] getName] $register"]
}
close $file

puts "eco: [llength $used] spare cells used, [dict size $changed] nets changed"
write_db $::env(ECO12_BUILD)/eco_edit.odb
write_def $::env(ECO12_BUILD)/eco_edit.def
