# ==============================================================================
# clock_tree.tcl
# Clock tree of the 1,250 MHz grade, then its spare cells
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

estimate_parasitics -placement
report_corners
write_db $::env(RESULTS_DIR)/clock_tree.odb
