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

# Clock gates that synthesis inferred come with their test enable tied low, so
# the flops behind them would get no clock while the chains shift. Every gate
# takes the scan enable, and tie cells left without a load go.
set rewired 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable} continue
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr rewired
    if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
        set driver [[lindex [$net getITerms] 0] getInst]
        if {[string match TIELO* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
        }
    }
}
puts "scan: $rewired clock gates take the scan enable"

write_db $::env(RESULTS_DIR)/scan_swap.odb
