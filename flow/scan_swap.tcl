# ==============================================================================
# scan_swap.tcl
# Plain flops swapped for scan flops
# ==============================================================================

source flow/libraries.tcl
read_db $::env(RESULTS_DIR)/floorplan.odb

# ASAP7 scan flops keep the plain flop's QN output, so each DFFHQNxN becomes
# the SDFHxN of its Vt with the scan enable wired and the scan input left for
# stitching. The reset synchronizer stages stay plain, so that no chain passes
# through them.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQN(x\d)(_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> size flavor]} continue
    set excluded 0
    foreach pattern $::env(SCAN_EXCLUDE) {
        set excluded [expr {$excluded || [string match $pattern $name]}]
    }
    if {$excluded} {
        lappend kept $name
        continue
    }
    set scan_master [[ord::get_db] findMaster SDFH$size$flavor]
    set nets [lmap pin {D CLK QN} { [$inst findITerm $pin] getNet }]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    foreach pin {D CLK QN} net $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped, [llength $kept] kept plain: $kept"

write_db $::env(RESULTS_DIR)/scan_swap.odb
