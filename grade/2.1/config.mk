# ==============================================================================
# config.mk
# Settings of the low-power grade, after those of 2.0
# ==============================================================================

# Read only by the level's own make (GRADE_RELEASE=2.1), after grade/config.mk.
# Each setting here replaces that of 2.0; the rest holds as it is.

# A trial may run in another folder (LP_BUILD_DIR) on the same sources. A
# level that starts from these settings names its own folders first.
LP_BUILD_DIR               ?= build/$(DESIGN_NAME)_1250_lp
LP_SRC_DIR                 ?= build/$(DESIGN_NAME)_1250_lp/src
override BUILD              = $(LP_BUILD_DIR)
override GRADE_SRC          = $(LP_SRC_DIR)
override SIGNOFF            = signoff/$(DESIGN_NAME)_1250_lp.toml
override SIGNOFF_RESULTS    = build/signoff/$(DESIGN_NAME)_1250_lp

# ------------------------------------------------------------------------------
# Workload activity
# ------------------------------------------------------------------------------

# Synthesis, placement and the repairs price power by the ports of the
# sign-off workload, run on the RTL at 0.8 ns from its first cycle.
export POWER_ACTIVITY       = $(BUILD)/power_test/workload_ports.vcd
POWER_ACTIVITY_SOURCES      = $(RTL_FILES) $(GRADE_SRC)/tb/models/ICGx1_ASAP7_75t_L.sv \
                              $(SRAM_MACROS:%=$(GRADE_SRC)/tb/models/%.sv) $(BENCH_FILE) scripts/power_window.sv

$(POWER_ACTIVITY): $(POWER_ACTIVITY_SOURCES)
	@mkdir -p $(@D)
	rm -f $@
	$(SIMULATE) --log $(@D)/workload.log --top falcon_foe_tb --top power_window -- $(POWER_ACTIVITY_SOURCES) \
	    +test=workload +period_ns=$(BENCH_PERIOD_NS) +window_dump=$@ +window_from_ns=0 +window_to_ns=10000000 || \
	    { tail -20 $(@D)/workload.log; exit 1; }
	@grep -qx "BENCH PASS" $(@D)/workload.log || { tail -20 $(@D)/workload.log; exit 1; }
	@test -s $@

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# Clock gates, gate choice and sizes weighed by the workload's switching: 1% of
# power is worth 1% of area.
export SYNTH_SCRIPT         = tools/synth_lp.tcl
export SYNTH_POWER_WEIGHT   = 1
override inputs_synth       = $(RTL_FILES) tools/synth_lp.tcl $(SDC_FILES) $(POWER_ACTIVITY)
override settings_synth     = LANES LIB_FILES DONT_USE_CELLS CLOCK_GATE_CELL NUM_CORES SYNTH_POWER_WEIGHT

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# M9 and every via to it stay those of 2.0. Below them, each capture SRAM gets
# an M8 line along every VDD pin row, one more M4-to-M8 stack between each two
# of the 1.0 grid, and its broken M8 straps joined (run r16). The 0.2 um line
# stays under the 0.5 um width at which the M8 spacing rule grows.
override STAGE_SCRIPT_power_grid = grade/2.1/power_grid.tcl
export PDN_LP_MACROS        = u_capture.u_bank_*
export PDN_LP_NET           = VDD
export PDN_LP_M8_WIDTH      = 0.2
export PDN_LP_STACKS        = 1
override inputs_power_grid  = $(BUILD)/scan_swap.odb grade/2.1/power_grid.tcl flow/power_grid.tcl $(LAYOUT_TCL)
override settings_power_grid = $(libraries) PDN_M9_WIDTH PDN_M9_PITCH PDN_M9_OFFSET PDN_M8_WIDTH PDN_M8_SPACING \
                               PDN_M8_PITCH PDN_M8_OFFSET PDN_STACK_CUTS PDN_PIN_LAYER \
                               PDN_LP_MACROS PDN_LP_NET PDN_LP_M8_WIDTH PDN_LP_STACKS

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

override STAGE_SCRIPT_global_place = grade/2.1/global_place.tcl
export POWER_HOOKS          = tools/power_hooks.tcl
export POWER_PRICE          = 1
override inputs_global_place = $(BUILD)/power_grid.odb grade/2.1/global_place.tcl $(POWER_HOOKS) \
                               $(POWER_ACTIVITY) $(SDC_FILES) $(LAYOUT_TCL)
override settings_global_place = $(libraries) DONT_USE_CELLS PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
                               CLOCK_WIRE_LAYER POWER_PRICE

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The tree picks each buffer's size by its load, from x4 up. The 2.0 tree
# built 256 of its 305 buffers as x12, whatever they drove.
override BACKEND_HOOKS      = tools/lp_backend_hooks.tcl
override CTS_BUFFERS        = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L

# The power-priced placement packs registers round their clock leaves, and the
# legalizer found room for one spare flop only 8.4 um from its grid point.
export SPARE_PLACE_REACH    = 9
override inputs_clock_tree  = $(BUILD)/detail_place.odb grade/clock_tree.tcl flow/clock_tree.tcl eco/spares.tcl \
                              tools/lp_backend_hooks.tcl tools/backend_hooks.tcl $(POWER_HOOKS) $(POWER_ACTIVITY) \
                              $(BACKEND_SDC) $(BACKEND_TCL)
override settings_clock_tree = $(corners) DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER \
                               CLOCK_WIRE_LAYER CTS_ROOT_GATES CTS_ROOT_BUFFER CTS_BUFFERS CTS_MAX_SKEW \
                               CTS_BALANCE_BUFFER CTS_BALANCE_LIMIT SETUP_MARGIN HOLD_MARGIN \
                               MACRO_PLACE_HALO BANK_A_MACROS BANK_B_MACROS CAPTURE_WIDTH $(GRADE_SPARE_SETTINGS) \
                               POWER_PRICE SPARE_PLACE_REACH

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# The power check counts the extracted wire, which the checks of 1.x and 2.0
# leave out of the timer.
override POWER_RATIO_OPTIONS = --wire

# The spare check in the level's own make, which knows the tree's buffers
.PHONY: check-spares
check-spares:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/check_spares.py --lef $(ALL_LEF) --design $(BUILD)/final.def --out $(CHECKS_DIR)/spares.txt

.DEFAULT_GOAL := all
