# ==============================================================================
# power_grid.tcl
# Rails, M8 and M9 mesh, via stacks
# ==============================================================================

source flow/libraries.tcl
source flow/checks.tcl
read_db $::env(RESULTS_DIR)/scan_swap.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Rails and M9 straps
# ------------------------------------------------------------------------------

# M9 runs across the rails, so stacks under its straps feed them directly and
# no supply wire runs on M3 to M7. Each stack is held to a few cuts and to
# minimum-width pads, so that it takes few tracks of the layers it passes.
define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYER) -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $::env(PDN_M9_WIDTH) -pitch $::env(PDN_M9_PITCH) \
    -offset $::env(PDN_M9_OFFSET) -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.34 0.12} -max_columns $::env(PDN_STACK_CUTS) \
    -min_width_layers {M3 M4 M5 M6 M7 M8}

# The SRAM supply pins on M4 reach the M9 straps by stacks too.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*}
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch {0.34 0.12} -max_columns $::env(PDN_STACK_CUTS)

pdngen

# ------------------------------------------------------------------------------
# M8 straps
# ------------------------------------------------------------------------------

# Each M8 strap lies on a rail of its own net, narrow enough to clear the
# stacks on the rails beside it. They go in a second pass, because the grid
# builder takes M8 in the first grid for the layer that must reach the rails
# and stops on the gaps between its straps (PDN-0179). Trimming stays off, or
# it drops the straps, whose only connections are to the first pass's M9.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name mesh -voltage_domains CORE -pins $::env(PDN_PIN_LAYER) -starts_with POWER
add_pdn_stripe -grid mesh -layer M8 -width $::env(PDN_M8_WIDTH) -spacing $::env(PDN_M8_SPACING) \
    -pitch $::env(PDN_M8_PITCH) -offset $::env(PDN_M8_OFFSET) -extend_to_boundary
add_pdn_stripe -grid mesh -layer M9 -width $::env(PDN_M9_WIDTH) -pitch $::env(PDN_M9_PITCH) \
    -offset $::env(PDN_M9_OFFSET) -extend_to_boundary
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch 0.114

pdngen -skip_trim -dont_add_pins
check_supplies

write_db $::env(RESULTS_DIR)/power_grid.odb
