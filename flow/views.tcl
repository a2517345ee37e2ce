# ==============================================================================
# views.tcl
# Hand-off views of one corner
# ==============================================================================

set corner $::env(VIEW_CORNER)
set ::env(CORNERS) $corner
source flow/corners.tcl
source flow/checks.tcl
read_db $::env(RESULTS_DIR)/final.odb

set views $::env(VIEWS_DIR)
set name $::env(DESIGN_NAME)
file mkdir $views

# ------------------------------------------------------------------------------
# Headers
# ------------------------------------------------------------------------------

# The committed LEF and Liberty must equal the built ones, so the tool's own
# comment lines, which carry its version and build, give way to a fixed header.
proc set_header {path open close lines} {
    set file [open $path]
    set kept {}
    foreach line [split [read $file] "\n"] {
        if {$open eq "#" && [regexp {^\s*#} $line]} continue
        if {$open eq "/*" && [regexp {^\s*/\*.*\*/\s*$} $line]} continue
        lappend kept $line
    }
    close $file
    set file [open $path w]
    foreach line $lines {
        puts $file "$open $line$close"
    }
    puts -nonewline $file [join $kept "\n"]
    close $file
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The timing model is written from a copy of the constraints without their
# driving cells, which would otherwise add the port driver's delay to every arc.
# Every set_driving_cell line is dropped, in the given file and in every .sdc
# file that it sources, wherever that file lies.
proc strip_drivers {source folder} {
    set file [open $source]
    set lines [split [read $file] "\n"]
    close $file
    set target $folder/[file tail $source]
    set kept {}
    foreach line $lines {
        if {[regexp {^\s*set_driving_cell\M} $line]} continue
        if {[regexp {^(\s*source\s+)(\S+\.sdc)(.*)$} $line -> head inner tail]} {
            set line "$head[strip_drivers $inner $folder]$tail"
        }
        lappend kept $line
    }
    set file [open $target w]
    puts -nonewline $file [join $kept "\n"]
    close $file
    return $target
}

set scratch $::env(RESULTS_DIR)/views_$corner
file mkdir $scratch
set ::clock_tree_built 1
read_constraints [strip_drivers $::env(SDC_FILE) $scratch]
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Parasitics and timing model
# ------------------------------------------------------------------------------

set spef $views/${name}_$corner.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
report_corners

write_timing_model -scene $corner -library_name ${name}_$corner $views/${name}_$corner.lib
set_header $views/${name}_$corner.lib "/*" " */" [list \
    "${name}_$corner.lib: timing model of $name at $corner, written by make views (flow/views.tcl)" \
    "Where two arcs join the same pins, the one with an sdf_cond holds the early times."]

# ------------------------------------------------------------------------------
# Abstract, netlist and constraints by mode
# ------------------------------------------------------------------------------

if {$corner eq $::env(VIEWS_MAIN_CORNER)} {
    write_abstract_lef -bloat_occupied_layers $views/$name.lef
    set_header $views/$name.lef "#" "" [list "$name.lef: abstract of $name, written by make views (flow/views.tcl)"]
    write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $views/$name.v
    foreach {mode sdc} $::env(VIEWS_MODES) {
        read_sdc -mode $mode $sdc
        write_sdc -mode $mode $views/${name}_$mode.sdc
    }
}
