# ==============================================================================
# lp_backend_hooks.tcl
# Back-end hooks of the low-power grade
# ==============================================================================

source tools/backend_hooks.tcl

# The power test needs the clocks of the constraints, which the stage reads
# after its hooks, so it follows the first reading.
rename read_constraints read_constraints_unpriced
proc read_constraints {file} {
    read_constraints_unpriced $file
    uplevel #0 source $::env(POWER_HOOKS)
}
