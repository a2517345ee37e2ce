# ==============================================================================
# config.mk
# Settings of the 1,250 MHz grade, read only by its own make (GRADE=1250)
# ==============================================================================

# Each setting here replaces the 1.0 setting of that name for the grade's
# make alone; the rest of flow/config.mk and flow/backend.mk holds as it is.

# A trial may run in another folder (GRADE_BUILD_DIR) on the same sources.
GRADE_BUILD_DIR            ?= build/$(DESIGN_NAME)_1250
override BUILD              = $(GRADE_BUILD_DIR)
override GRADE_SRC          = build/$(DESIGN_NAME)_1250/src
override export RTL_FILES   = $(addprefix $(GRADE_SRC)/,$(shell sed -e 's://.*::' rtl/files.f))

# ------------------------------------------------------------------------------
# Constraints: 800 ps core clock, 1,600 ps AXI clock, bounds derived again
# ------------------------------------------------------------------------------

override export SDC_FILE    = grade/constraints/falcon_foe_func.sdc
override SDC_FILES          = grade/constraints/falcon_foe_func.sdc grade/constraints/falcon_foe_ports.sdc
override BACKEND_SDC        = $(wildcard grade/constraints/*.sdc)
override export VIEWS_MODES = func grade/constraints/falcon_foe_func.sdc shift grade/constraints/falcon_foe_shift.sdc
override SIGNOFF            = signoff/$(DESIGN_NAME)_1250.toml

# ------------------------------------------------------------------------------
# Checks: the grade's testbench, results and sign-off folder
# ------------------------------------------------------------------------------

override CHECKS_DIR         = $(BUILD)/checks
override BENCH_FILE         = $(GRADE_SRC)/tb/falcon_foe_tb.sv
override SIGNOFF_RESULTS    = build/signoff/$(DESIGN_NAME)_1250

# The gate-level runs of the own checks and reports take the grade's clock,
# and the IR report each SRAM at 2.95 mW, the access energy of 1.0625 GHz at
# 1.25 GHz.
override BENCH_PERIOD_NS    = 0.8
override SRAM_ACCESS_MW     = 2.95

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The 1.0 floorplan, with every signal pin moved onto its 1.0 shape, which
# 1.1 and 1.2 kept
override STAGE_SCRIPT_floorplan = grade/floorplan.tcl
export GRADE_PIN_SOURCE     = build/$(DESIGN_NAME)/floorplan.def
# The floorplan check holds the grade to the frozen 1.0 outline in place of the
# 1.0 utilization target, which the larger netlist of the grade exceeds.
override check_floorplan_command = python3 scripts/check_floorplan.py --config flow/config.mk \
                              --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --floorplan $(BUILD)/floorplan.def \
                              --chains $(BUILD)/scan_chains.txt --frozen-outline $(GRADE_PIN_SOURCE)
override inputs_floorplan   = $(SYNTH_NETLIST) grade/floorplan.tcl flow/floorplan.tcl $(GRADE_PIN_SOURCE) \
                              $(SDC_FILES) $(LAYOUT_TCL)

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# The clock-tree stage adds the spare groups before routing (grade/clock_tree.tcl,
# with the 1.1 placement script eco/spares.tcl): one group at the centre of
# every tile of a 12 x 8 grid over the core, about 13 um square, dropped where
# the box of SPARE_REACH around it touches an SRAM, its halo, a pin keep-out
# or a capture channel. kind:master:count; OA21 comes only in x2 and the
# library has no multiplexer.
override STAGE_SCRIPT_clock_tree = grade/clock_tree.tcl
export SPARE_COLUMNS        = 12
export SPARE_ROWS           = 8
export SPARE_REACH          = 5
export SPARE_GROUPS         = 46
export SPARE_CELLS          = inv:INVx2_ASAP7_75t_L:3 \
                              nand2:NAND2x1_ASAP7_75t_L:2 \
                              nor2:NOR2x1_ASAP7_75t_L:2 \
                              ao21:AO21x1_ASAP7_75t_L:1 \
                              oa21:OA21x2_ASAP7_75t_L:1 \
                              flop:DFFHQNx1_ASAP7_75t_L:1
export SPARE_TIE_CELL       = TIELOx1_ASAP7_75t_L
export SPARE_CLOCK          = core_clk
export SPARE_TREE_BUFFERS   = $(CTS_ROOT_BUFFER) $(CTS_BUFFERS) $(CTS_BALANCE_BUFFER)
export SPARE_ROOT_GATES     = $(CTS_ROOT_GATES)
# SLVT data cells with this much setup slack (ps) go back to LVT after the tree.
export VT_RECOVERY_SLACK    = 100
GRADE_SPARE_SETTINGS        = VT_RECOVERY_SLACK SPARE_COLUMNS SPARE_ROWS SPARE_REACH SPARE_GROUPS SPARE_CELLS SPARE_TIE_CELL \
                              SPARE_CLOCK SPARE_TREE_BUFFERS SPARE_ROOT_GATES
override inputs_clock_tree   = $(BUILD)/detail_place.odb grade/clock_tree.tcl flow/clock_tree.tcl eco/spares.tcl \
                               $(BACKEND_HOOKS) $(BACKEND_SDC) $(BACKEND_TCL)
override settings_clock_tree = $(corners) DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER \
                               CLOCK_WIRE_LAYER CTS_ROOT_GATES CTS_ROOT_BUFFER CTS_BUFFERS CTS_MAX_SKEW \
                               CTS_BALANCE_BUFFER CTS_BALANCE_LIMIT SETUP_MARGIN HOLD_MARGIN \
                               MACRO_PLACE_HALO BANK_A_MACROS BANK_B_MACROS CAPTURE_WIDTH $(GRADE_SPARE_SETTINGS)

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# The chip's tree holds the two clock pins within 80 ps, as in 1.1 and 1.2.
override CROSSING_TARGET = 80
