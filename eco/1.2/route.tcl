# ==============================================================================
# route.tcl
# Changed nets routed below V5 with every other wire held
# ==============================================================================

# A scratch session on the edited DEF. Every net that the edit left alone
# becomes special, its shapes special wires, so the router sees them as
# fixed and routes only the changed nets. Their routes are spliced into the
# edited DEF afterwards, so nothing of this session but those routes is kept.
set_thread_count $::env(BACKEND_THREADS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(ECO12_BUILD)/eco_edit.def

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set file [open $::env(ECO12_BUILD)/changed_nets.txt]
set changed [dict create]
foreach name [split [string trim [read $file]] \n] {
    dict set changed $name 1
}
close $file

# ------------------------------------------------------------------------------
# Held wiring
# ------------------------------------------------------------------------------

set held 0
set shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $special $via $x $y NONE
                incr shapes
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                incr shapes
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "route: $held nets held as $shapes special shapes, [dict size $changed] nets to route"

# ------------------------------------------------------------------------------
# Routes
# ------------------------------------------------------------------------------

set_routing_layers -signal $::env(ECO12_MIN_LAYER)-$::env(ECO12_MAX_LAYER)
global_route -verbose

set report $::env(ECO12_BUILD)/reports/route_drc.rpt
file mkdir [file dirname $report]
detailed_route -output_drc $report -bottom_routing_layer $::env(ECO12_MIN_LAYER) \
    -top_routing_layer $::env(ECO12_MAX_LAYER) -or_seed $::env(ROUTE_SEED) -verbose 1

set markers 0
if {[file exists $report]} {
    set file [open $report]
    set markers [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}
puts "drc: $markers router violations"
if {$markers} {
    error "route: $markers router violations"
}

# Every changed net with two or more pins must have a route.
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        error "route: net $name has no route"
    }
}

write_def $::env(ECO12_BUILD)/eco_route.def
