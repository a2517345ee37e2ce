# ==============================================================================
# power_hooks.tcl
# Layout tool's power pricing for the low-power grade
# ==============================================================================

# Placement and repairs price the power of the workload's port activity. The
# test lasts only for the session, so every stage that places or repairs
# sources this file after reading its database.
set_power_test -input_vcd $::env(POWER_ACTIVITY) -scope falcon_foe_tb/dut
set_opt_config -area_per_power $::env(POWER_PRICE)
