# ==============================================================================
# config.mk
# Flow settings for falcon_foe on ASAP7
# ==============================================================================

export DESIGN_NAME     = falcon_foe
export PLATFORM        = asap7
export PLATFORM_DIR   ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
export NUM_CORES       = 8

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Synthesis and placement work at the slow corner. LVT comes first and gives
# the flops and clock buffers; SLVT goes only where a path needs it.
export ASAP7_USE_VT    = LVT SLVT
export LIB_CORNER      = SS

export TECH_LEF        = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF          = $(foreach vt,$(ASAP7_USE_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt:%VT=%)_1x_220121a.lef)
export SRAM_MACROS     = fakeram7_128x64 fakeram7_256x32 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)

vt_libs = $(foreach group,AO_$(1)_$(LIB_CORNER)_nldm_211120.lib.gz INVBUF_$(1)_$(LIB_CORNER)_nldm_220122.lib.gz \
            OA_$(1)_$(LIB_CORNER)_nldm_211120.lib.gz SEQ_$(1)_$(LIB_CORNER)_nldm_220123.lib \
            SIMPLE_$(1)_$(LIB_CORNER)_nldm_211120.lib.gz, \
            $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))

# SRAM views come last, because the first file sets the time unit.
export LIB_FILES       = $(foreach vt,$(ASAP7_USE_VT),$(call vt_libs,$(vt))) \
                         $(foreach m,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# DFFHQx4 has no scan twin, and the scan flops go in only after the floorplan.
export DONT_USE_CELLS  = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7_75t_*
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

export CORE_UTILIZATION  = 54
# height over width: a 3:2 core lying on its long side
export CORE_ASPECT_RATIO = 0.6667
export CORE_MARGIN       = 2.16
# The outline frozen at RTL freeze, in sites and rows: the floorplan keeps it
# and reports the utilization that the netlist gives it.
export CORE_SITES        = 2890
export CORE_ROWS         = 386
export PLACE_SITE        = asap7sc7p5t

export MACRO_PLACE_HALO  = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PIN_KEEPOUT = 3

export CAPTURE_WIDTH     = 73
export WEST_CHANNEL      = 8
export BANK_CHANNEL      = 24
export BANK_GAP          = 1.08
export BANK_A_MACROS     = u_capture.u_bank_a*
export BANK_B_MACROS     = u_capture.u_bank_b*
export REPLICA_MACRO     = u_capture.u_replica.*
export METRIC_MACRO      = u_metric.u_store.*

export IO_PLACER_H       = M4
export IO_PLACER_V       = M5
export TAP_CELL_NAME     = TAPCELL_ASAP7_75t_L
export TAPCELL_DISTANCE  = 25

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

export SCAN_CHAINS       = 16
# The reset synchronizers stay off the chains.
export SCAN_EXCLUDE      = u_core_reset.synchronizer* u_axi_reset.synchronizer*

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# M9 straps of each net every 2.7 um, the first VDD strap centred 2.7 um into
# the core, so that a stack feeds each rail every 2.7 um. The M8 straps sit on
# every other rail of their net (rails repeat every 0.54 um a net, the first
# VDD rail 0.27 um into the core), 0.07 um from the nearest strap of the other
# net.
export PDN_M9_WIDTH      = 0.6
export PDN_M9_PITCH      = 2.7
export PDN_M9_OFFSET     = 2.7
export PDN_M8_WIDTH      = 0.2
export PDN_M8_SPACING    = 0.07
export PDN_M8_PITCH      = 1.08
export PDN_M8_OFFSET     = 0.27
export PDN_STACK_CUTS    = 2
export PDN_PIN_LAYER     = M9

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY     = 0.62
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export CLOCK_WIRE_LAYER  = M5
