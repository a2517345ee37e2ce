# ==============================================================================
# config.mk
# Settings of the 1.2 ECO stages
# ==============================================================================

export ECO12_THREADS       = 8

# ------------------------------------------------------------------------------
# Netlist change
# ------------------------------------------------------------------------------

# Nets of the 1.1 netlist that the weak-pass memory reads: the magnitude
# compare, the inverted UPDATE step decode and the sequencer's lock clear and
# acquisition load (their registers' inverted outputs). The edit checks each
# against the registers it comes from. The decode is taken inverted, since
# its true net runs on M6 and a new branch of it would change that mask.
export ECO12_MAGNITUDE_OK  = _09211_
export ECO12_UPDATE_N      = _09147_
export ECO12_LOCK_CLEAR_N  = _00936_
export ECO12_ACQ_LOAD_N    = _00937_

# Pins that read the compare for track_ok and est_lock, in that order. They
# move to the lock decision.
export ECO12_KEPT_LOADS    = _47484_/A1 _43879_/A2

# The memory's flop must be clocked behind this root gate.
export ECO12_FLOP_GATE     = u_refine_gate.u_cell

# ------------------------------------------------------------------------------
# Routes
# ------------------------------------------------------------------------------

# The changed nets are routed on M2 to M5, so V5 and every layer above it
# keep the masks of 1.1.
export ECO12_MIN_LAYER     = M2
export ECO12_MAX_LAYER     = M5

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

# Pins whose worst paths the finish reports: the lock decision, the memory's
# input and output
export ECO12_TIMED_PINS    = spare_4_1_inv_1/Y spare_4_0_flop_1/D spare_4_0_flop_1/QN
