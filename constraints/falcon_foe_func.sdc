# ==============================================================================
# falcon_foe_func.sdc
# Functional mode constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# core clock
create_clock -name core_clk -period 941.176 -waveform {0 470.588} [get_ports core_clk]

# axi_aclk is divided from core_clk outside the block with its rising edges on
# core edges, so both clocks start at time zero and every path between them is timed.
create_clock -name axi_clk -period 1882.353 -waveform {0 941.176} [get_ports axi_aclk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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

source constraints/falcon_foe_ports.sdc
