# ==============================================================================
# config.mk
# Settings of the 1.1 ECO stages
# ==============================================================================

export ECO_THREADS         = 8

# ------------------------------------------------------------------------------
# Settings copies
# ------------------------------------------------------------------------------

# AXI register, its copy in the core clock, and the root clock gate that
# clocks the copy's readers: each register bit gets its copy bit.
export ECO_COPIES          = u_registers.cfg_gain       u_refine.gain_setting       u_refine_gate.u_cell \
                             u_registers.cfg_track_min  u_refine.track_min_setting  u_refine_gate.u_cell \
                             u_registers.cfg_ratio      u_metric.ratio_setting      u_metric_gate.u_cell \
                             u_registers.cfg_min_metric u_metric.min_metric_setting u_metric_gate.u_cell
export ECO_COPY_FLOP       = DFFHQNx1_ASAP7_75t_L
export ECO_COPY_INVERTER   = INVx1_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# One group at the centre of every tile of a 12 x 8 grid over the core, so the
# tiles are about 13 um square. A point is dropped where the box of SPARE_REACH
# around it touches an SRAM, its halo, a pin keep-out or a capture channel.
export SPARE_COLUMNS      = 12
export SPARE_ROWS         = 8
export SPARE_REACH        = 5
export SPARE_GROUPS       = 46

# kind:master:count. OA21 comes only in x2 and the library has no multiplexer.
export SPARE_CELLS        = inv:INVx2_ASAP7_75t_L:3 \
                            nand2:NAND2x1_ASAP7_75t_L:2 \
                            nor2:NOR2x1_ASAP7_75t_L:2 \
                            ao21:AO21x1_ASAP7_75t_L:1 \
                            oa21:OA21x2_ASAP7_75t_L:1 \
                            flop:DFFHQNx1_ASAP7_75t_L:1
export SPARE_TIE_CELL     = TIELOx1_ASAP7_75t_L

# The spare flops clock from the nearest leaf of the core clock tree, behind
# the units' root gates too.
export SPARE_CLOCK        = core_clk
export SPARE_TREE_BUFFERS = $(CTS_ROOT_BUFFER) $(CTS_BUFFERS) $(CTS_BALANCE_BUFFER)
export SPARE_ROOT_GATES   = $(CTS_ROOT_GATES)

ECO_SPARE_SETTINGS        = SPARE_COLUMNS SPARE_ROWS SPARE_REACH SPARE_GROUPS SPARE_CELLS SPARE_TIE_CELL \
                            SPARE_CLOCK SPARE_TREE_BUFFERS SPARE_ROOT_GATES

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The hold buffers give more delay a site than BUFx2, so the crossings need
# fewer new cells and nets. The flow's list bars them with every *xp* cell,
# and the repair frees them again.
export ECO_HOOKS           = tools/eco_hooks.tcl
export ECO_HOLD_CELLS      = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
export ECO_SETUP_MARGIN    = 0
export ECO_HOLD_MARGIN     = 5
