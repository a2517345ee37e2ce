# ==============================================================================
# falcon_foe_func.sdc (1,250 MHz grade)
# Functional mode constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# core clock
create_clock -name core_clk -period 800 -waveform {0 400} [get_ports core_clk]

# axi_aclk is divided from core_clk outside the block with its rising edges on
# core edges, so both clocks start at time zero and every path between them is timed.
create_clock -name axi_clk -period 1600 -waveform {0 800} [get_ports axi_aclk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The chip clocks core_clk and axi_aclk from one tree that holds its skew
# within 80 ps, and the two pins are two of its sinks. Paths between the
# clocks carry that skew on top of the uncertainty, either way.
set_clock_uncertainty -setup 108 -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 108 -from [get_clocks axi_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 88 -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 88 -from [get_clocks axi_clk] -to [get_clocks core_clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode holds the scan enable and the test mode low.
set_case_analysis 0 [get_ports scan_en]
# test_mode low lets both reset synchronizers act.
set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Ports and resets
# ------------------------------------------------------------------------------

source grade/constraints/falcon_foe_ports.sdc
