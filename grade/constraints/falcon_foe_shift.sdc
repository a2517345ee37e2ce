# ==============================================================================
# falcon_foe_shift.sdc (1,250 MHz grade)
# Scan shift mode constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Both clocks shift at 100 MHz from time zero.
create_clock -name core_clk -period 10000 -waveform {0 5000} [get_ports core_clk]
create_clock -name axi_clk -period 10000 -waveform {0 5000} [get_ports axi_aclk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift mode holds the scan enable high, so every scan flop takes its scan input
# and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# test_mode high holds both internal resets inactive while the chains shift.
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Ports and resets
# ------------------------------------------------------------------------------

source grade/constraints/falcon_foe_ports.sdc
