# ==============================================================================
# clock_tree.tcl
# Clock tree, spare cells and Vt recovery of the 1,250 MHz grade
# ==============================================================================

# The 1.0 clock-tree stage runs unchanged and writes its database. The spare
# groups of the specification's spare-cell section then go in before routing:
# inputs tied low, flops clocked from the nearest leaf of the core clock tree
# and left off the scan chains, which were stitched after global placement.
# Each spare cell, its tie net and its clock pin are kept from the later
# repairs, which would otherwise remove them as unloaded or buffer their ties.

source flow/clock_tree.tcl

source eco/spares.tcl

set kept 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    $inst setDoNotTouch 1
    incr kept
}
foreach net [$block getNets] {
    if {[string match spare_*_low [$net getName]]} {
        $net setDoNotTouch 1
    }
}
puts "spares: $kept cells kept from repair"

# ------------------------------------------------------------------------------
# Vt recovery
# ------------------------------------------------------------------------------

# Synthesis and the repair after the tree leave SLVT cells on paths with room
# to spare, and each adds leakage in every window. A data cell whose worst
# setup slack at the slow corner is at least VT_RECOVERY_SLACK ps goes back
# to its LVT twin. Clock cells keep their Vt, and the repair at global route
# takes back any path that the swap leaves short.
estimate_parasitics -placement
set swapped 0
set slvt_cells 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $master_name] || [$inst isDoNotTouch]} continue
    if {[string match FILLER* $master_name] || [string match TAPCELL* $master_name]} continue
    incr slvt_cells
    set worst ""
    set clock 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            set clock 1
        }
        set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    if {$clock || $worst eq "" || $worst < $::env(VT_RECOVERY_SLACK)} continue
    set twin [[ord::get_db] findMaster [regsub {_SL$} $master_name _L]]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    incr swapped
}
puts "vt: $swapped of $slvt_cells SLVT cells back to LVT, each with at least $::env(VT_RECOVERY_SLACK) ps of setup slack"

estimate_parasitics -placement
report_corners
write_db $::env(RESULTS_DIR)/clock_tree.odb
