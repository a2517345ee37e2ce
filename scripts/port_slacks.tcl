# ==============================================================================
# port_slacks.tcl
# Worst setup and hold slack at every port
# ==============================================================================

set corner $::env(VIEW_CORNER)
set ::env(CORNERS) $corner
source flow/corners.tcl
source flow/checks.tcl

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set name $::env(DESIGN_NAME)
if {$::env(PORT_VIEW) eq "flat"} {
    read_db $::env(RESULTS_DIR)/final.odb
    read_spef $::env(VIEWS_DIR)/${name}_$corner.spef
    set ::clock_tree_built 1
} else {
    read_lef $::env(VIEWS_DIR)/$name.lef
    read_liberty -corner $corner $::env(PORT_LIBERTY)
    read_verilog $::env(PORT_WRAPPER)
    link_design ${name}_wrapper
}

read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The budgets count from a register inside the block, whose clock path the
# launching registers share in part. The flat run would credit that shared
# path (CRPR), which a top never sees inside the block and the model cannot
# hold, so the credit is left out.
set sta_crpr_enabled 0

# ------------------------------------------------------------------------------
# Reference registers
# ------------------------------------------------------------------------------

# Each clock's line gives the early and late arrival at the register that
# at_mean_arrival takes as reference, or zeros where there is none, as in
# the model run.
set table [open $::env(PORT_TABLE) w]
set sources {}
foreach clock [all_clocks] {
    set source [get_full_name [get_property $clock sources]]
    lappend sources $source
    set reference [at_mean_arrival [get_name $clock]]
    set early 0.0
    set late 0.0
    if {[llength $reference] > 2} {
        set pin [lindex $reference 3]
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
    }
    puts $table [join [list clock [get_name $clock] $source [get_property $clock period] $early $late] "\t"]
}

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# Each port's line ends with the clock of its budget: the launching clock of
# an input's worst path, the capturing clock of an output's, or - for none.
foreach port [concat [all_inputs] [all_outputs]] {
    set port_name [get_full_name $port]
    if {$port_name in $sources} continue
    set direction [get_property $port direction]
    if {$direction eq "input"} {
        set ends [find_timing_paths -from $port -path_delay max]
        set property startpoint_clock
    } else {
        set ends [find_timing_paths -to $port -path_delay max]
        set property endpoint_clock
    }
    set budget -
    foreach end $ends {
        set clock [get_property $end $property]
        if {$clock ne ""} {
            set budget [get_name $clock]
            break
        }
    }
    puts $table [join [list port $port_name $direction \
        [get_property $port slack_max] [get_property $port slack_min] $budget] "\t"]
}
close $table
