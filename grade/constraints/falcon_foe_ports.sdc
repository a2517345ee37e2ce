# ==============================================================================
# falcon_foe_ports.sdc (1,250 MHz grade)
# Derates, port budgets and resets for every mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros come with a typical view only, so they take twice the derate,
# and their setup and hold checks are both made 10% harder.
set sram_cells [get_lib_cells {*/fakeram7_128x64 */fakeram7_256x32 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {est_valid est_lock est_offset}]

# ------------------------------------------------------------------------------
# Port budgets from the mean clock arrival
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

# symbol bus
set symbol_ports [get_ports {sym_valid sym_start sym_data}]
set_input_delay {*}$core_outside -max 380 $symbol_ports
set_input_delay {*}$core_outside -min 0 $symbol_ports

# estimate
set estimate_ports [get_ports {est_valid est_lock est_offset}]
set_output_delay {*}$core_outside -max 470 $estimate_ports
set_output_delay {*}$core_outside -min 0 $estimate_ports

# AXI4-Lite slave and interrupt
set axi_inputs [get_ports {s_axi_awaddr s_axi_awprot s_axi_awvalid s_axi_wdata s_axi_wstrb s_axi_wvalid
                           s_axi_bready s_axi_araddr s_axi_arprot s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp s_axi_bvalid s_axi_arready s_axi_rdata
                            s_axi_rresp s_axi_rvalid irq}]
set_input_delay {*}$axi_outside -max 850 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 850 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# scan chains: the last chain holds the AXI registers and shifts on axi_aclk,
# so its two ports are timed against that clock and the others against
# core_clk. Timed against core_clk, the last chain's ports would carry the
# 88 ps hold uncertainty between the clock pins, which no scan path crosses.
set axi_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_in {}
set core_scan_out {}
set axi_scan_in {}
set axi_scan_out {}
foreach port [get_ports scan_in*] {
    if {[get_full_name $port] eq "scan_in\[$axi_chain\]"} {
        lappend axi_scan_in $port
    } else {
        lappend core_scan_in $port
    }
}
foreach port [get_ports scan_out*] {
    if {[get_full_name $port] eq "scan_out\[$axi_chain\]"} {
        lappend axi_scan_out $port
    } else {
        lappend core_scan_out $port
    }
}
if {[llength $axi_scan_in] != 1 || [llength $axi_scan_out] != 1} {
    error "no scan ports of chain $axi_chain"
}
set_input_delay {*}$core_outside -max 380 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 470 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$axi_outside -max 380 $axi_scan_in
set_input_delay {*}$axi_outside -min 0 $axi_scan_in
set_output_delay {*}$axi_outside -max 470 $axi_scan_out
set_output_delay {*}$axi_outside -min 0 $axi_scan_out

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# core_rst_n is asynchronous and enters the core reset synchronizer. Its wire to
# the first stage is bounded to half a core cycle, and it has no hold check.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_max_delay 400 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# axi_aresetn is asynchronous and clears the AXI reset synchronizer at once. The
# paths through the clear pins are timed, so that the arcs to the synchronized
# reset and to the VALID and READY outputs can be bounded.
set sta_preset_clear_arcs_enabled 1

# Every path from axi_aresetn is bounded to a core cycle, so that the AXI flops
# see their reset settled at the first AXI edge after assertion. Removal is not
# checked because release passes through both synchronizer stages.
set_input_delay -clock axi_clk 0 [get_ports axi_aresetn]
set_max_delay 800 -ignore_clock_latency -from [get_ports axi_aresetn]
set_false_path -hold -from [get_ports axi_aresetn]

# While axi_aresetn is low the VALID and READY outputs are forced low through the
# synchronizer's clear. The arc is bounded to one AXI cycle including the
# master's 850 ps budget, so that the master sees them low at its next edge.
set_max_delay 1600 -ignore_clock_latency -from [get_ports axi_aresetn] \
    -to [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_arready s_axi_rvalid}]
