# ==============================================================================
# scan_stitch.tcl
# Scan chains stitched by location
# ==============================================================================

source flow/libraries.tcl
source flow/checks.tcl
read_db $::env(RESULTS_DIR)/global_place.odb
read_constraints $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Domains
# ------------------------------------------------------------------------------

# The AXI flops form chains of their own, so that no chain changes clock.
set axi_flops {}
foreach cell [all_registers -clock axi_clk -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend axi_flops $inst
    }
}
set core_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && $inst ni $axi_flops} {
        lappend core_flops $inst
    }
}
set chain_count $::env(SCAN_CHAINS)
set total [expr {[llength $axi_flops] + [llength $core_flops]}]
set axi_chains [expr {max(1, round(double($chain_count) * [llength $axi_flops] / $total))}]
set core_chains [expr {$chain_count - $axi_chains}]
puts "scan: [llength $core_flops] core flops on $core_chains chains, [llength $axi_flops] AXI flops on $axi_chains"

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------

# Flops are taken in bands of ten rows, west to east and back again, and each
# chain takes the next run of the band order.
proc serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc split_even {items parts} {
    set chains {}
    set count [llength $items]
    for {set part 0} {$part < $parts} {incr part} {
        set first [expr {$part * $count / $parts}]
        set last [expr {($part + 1) * $count / $parts - 1}]
        lappend chains [lrange $items $first $last]
    }
    return $chains
}

set band [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set chains [concat [split_even [serpentine $core_flops $band] $core_chains] \
                   [split_even [serpentine $axi_flops $band] $axi_chains]]

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# The RTL ties the scan outputs low. The tie cell, and the buffers that share it,
# go once nothing else reads them.
proc free_output {bterm} {
    set net [$bterm getNet]
    $bterm disconnect
    while {$net ne "NULL" && ![llength [$net getBTerms]] && [llength [$net getITerms]] == 1} {
        set driver [[lindex [$net getITerms] 0] getInst]
        set input [lsearch -inline -exact -index 1 [lmap iterm [$driver getITerms] {
            list $iterm [$iterm isInputSignal]
        }] 1]
        set next [expr {[llength $input] ? [[lindex $input 0] getNet] : "NULL"}]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net [$scan_in getNet]
    foreach inst $chain {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
        puts $chain_file "$index [$inst getName]"
    }
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    free_output $scan_out
    $scan_out connect $net
    puts "scan: chain $index has [llength $chain] flops"
    incr index
}
close $chain_file

check_constraints
write_db $::env(RESULTS_DIR)/scan_stitch.odb
