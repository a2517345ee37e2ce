# ==============================================================================
# power_grid.tcl
# Rails, M7 straps, M8 and M9 mesh, SRAM stacks
# ==============================================================================

source flow/libraries.tcl
source flow/checks.tcl
read_db $::env(RESULTS_DIR)/scan_swap.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# The rails land on thin vertical M7 straps, because the grid builder joins a
# rail only to a strap that crosses it, and M8 runs parallel to the rails.
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.384 -pitch $::env(PDN_STRAP_PITCH) \
    -offset [expr {$::env(PDN_STRAP_PITCH) / 4}]
add_pdn_stripe -grid core -layer M8 -width $::env(PDN_MESH_WIDTH) -pitch $::env(PDN_MESH_PITCH) \
    -offset [expr {$::env(PDN_MESH_PITCH) / 4}] -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $::env(PDN_MESH_WIDTH) -pitch $::env(PDN_MESH_PITCH) \
    -offset [expr {$::env(PDN_MESH_PITCH) / 4}] -extend_to_boundary

# Cut pitches keep the V6 and V8 arrays apart as the deck asks.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------

# The SRAM supply pins on M4 reach the M7 straps over the macro by via stacks.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*}
add_pdn_connect -grid sram -layers {M4 M7} -cut_pitch {0.34 0.08}

pdngen
check_supplies

write_db $::env(RESULTS_DIR)/power_grid.odb
