# ==============================================================================
# config.mk
# Settings of release 3.0, after those of 2.1
# ==============================================================================

# Read only by the level's own make (GRADE_RELEASE=3.0). The settings of 2.1
# are read first in this level's folders, and each setting below replaces one
# of them.

WIDE_BUILD_DIR             ?= build/$(DESIGN_NAME)_1250_wide
LP_BUILD_DIR                = $(WIDE_BUILD_DIR)
LP_SRC_DIR                  = build/$(DESIGN_NAME)_1250_wide/src
include grade/2.1/config.mk

override SIGNOFF            = signoff/$(DESIGN_NAME)_1250_wide.toml
override SIGNOFF_RESULTS    = build/signoff/$(DESIGN_NAME)_1250_wide

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# 2:1 core of 333 rows by 3,330 sites (179.82 x 89.91 um), the largest whose
# die stays within that of 2.x. The channel between the bank columns holds the
# replica SRAM with a strip of logic on each side: 2 x 5 um of bank halo and
# pin strip, 2 x 7 um of logic and 15.36 um of replica, halo and pin strip.
override STAGE_SCRIPT_floorplan = grade/3.0/floorplan.tcl
override CORE_UTILIZATION   = 55.0
override CORE_ASPECT_RATIO  = 0.5
override CORE_SITES         = 3330
override CORE_ROWS          = 333
override BANK_CHANNEL       = 39.36
override CAPTURE_WIDTH      = 88.36
export EAST_OF_BANKS        = 7.56

# The pins of 2.x, which are those of the 1.0 floorplan, keep their edges and
# order. West and east pins move down by the 14.31 um that the core lost at
# the top, to 298 M4 tracks (14.304 um); north and south pins move east by
# the 15.36 um that the capture region gained, 320 M5 tracks.
export WIDE_PIN_SOURCE      = build/$(DESIGN_NAME)/floorplan.def
export WIDE_PIN_SHIFT_X     = 15.36
export WIDE_PIN_SHIFT_Y     = -14.304
override inputs_floorplan   = $(SYNTH_NETLIST) grade/3.0/floorplan.tcl $(WIDE_PIN_SOURCE) $(SDC_FILES) $(LAYOUT_TCL)
override settings_floorplan = $(libraries) CORE_SITES CORE_ROWS CORE_MARGIN PLACE_SITE MACRO_PLACE_HALO \
                              MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y MACRO_PIN_KEEPOUT CAPTURE_WIDTH WEST_CHANNEL \
                              BANK_CHANNEL BANK_GAP EAST_OF_BANKS BANK_A_MACROS BANK_B_MACROS REPLICA_MACRO \
                              METRIC_MACRO TAP_CELL_NAME TAPCELL_DISTANCE WIDE_PIN_SHIFT_X WIDE_PIN_SHIFT_Y

# The floorplan check holds the core to 2:1 within one site and the netlist's
# fill to 55.0% within one point.
override check_floorplan_command = python3 scripts/check_floorplan.py --config flow/config.mk \
                              --settings grade/3.0/config.mk --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
                              --floorplan $(BUILD)/floorplan.def --chains $(BUILD)/scan_chains.txt \
                              --aspect 2 --aspect-sites 1 --utilization 55.0 --utilization-tolerance 1.0 \
                              --bank-channel $(BANK_CHANNEL) --capture-width $(CAPTURE_WIDTH)

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# M9 is drawn anew for the die with the straps of 2.x (VDD and VSS every
# 2.7 um). The M8 lines and stacks of 2.1 at the capture SRAMs go on both
# rails, since VSS at bank A1 was the worse rail of 2.1.
override PDN_LP_NET         = VDD VSS
# The lines of the 2:1 die's pin rows fall 102 nm off some straps of their
# net, an edge that the other net's strap, 0.07 um away, may not face.
export PDN_LP_M8_JOGS       = 0.08 0.12
override settings_power_grid += PDN_LP_M8_JOGS

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# 16 x 6 tiles of 11.2 x 15.0 um over the 2:1 core, of whose centres 45 clear
# the SRAMs, halos, pin strips and capture channels. Each group is placed
# within 5 um of its point.
override SPARE_COLUMNS      = 16
override SPARE_ROWS         = 6
override SPARE_GROUPS       = 45
override SPARE_PLACE_REACH  = 5

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Bad input: the floorplan without its top row of sites, ten sites short of 2:1
.PHONY: outline-selftest
outline-selftest:
	@mkdir -p $(CHECKS_DIR)/outline_selftest
	awk 'NR == FNR { if ($$1 == "ROW" && $$5 > top) top = $$5; next } !($$1 == "ROW" && $$5 == top)' \
	    $(BUILD)/floorplan.def $(BUILD)/floorplan.def > $(CHECKS_DIR)/outline_selftest/short_core.def
	$(call differs,$(CHECKS_DIR)/outline_selftest/short_core.def,$(BUILD)/floorplan.def)
	@if $(subst $(BUILD)/floorplan.def,$(CHECKS_DIR)/outline_selftest/short_core.def,$(check_floorplan_command)) \
	    --placed $(BUILD)/detail_place.def > $(CHECKS_DIR)/outline_selftest/check.log 2>&1; then \
	    echo "selftest: the floorplan check passed a core that is not 2:1"; exit 1; fi
	@grep "^FAIL floorplan: core .* has an aspect of" $(CHECKS_DIR)/outline_selftest/check.log || \
	    { echo "selftest: the floorplan check failed for another reason"; tail -5 $(CHECKS_DIR)/outline_selftest/check.log; exit 1; }
	@echo "selftest: the floorplan check failed on a core that is not 2:1"

# The sign-off's DRC windows are drawn at random and have never covered the
# bank columns, so its deck runs again on cuts around both bank columns and
# the metric SRAM, after the sign-off.
DRC_CUTS = bank_a:0,22.5,31,94.23 bank_b:62,22.5,87,94.23 metric:160,0,184.14,50

.PHONY: drc-cuts
drc-cuts:
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON_EXE) scripts/drc_cuts.py --gds $(BUILD)/final.gds --top $(DESIGN_NAME) --signoff $(SIGNOFF_RESULTS)/drc \
	    --report $(SIGNOFF_RESULTS)/report.json $(addprefix --cut ,$(DRC_CUTS)) --work $(CHECKS_DIR)/drc_cuts \
	    --out $(CHECKS_DIR)/drc_cuts.txt

# The abstract's outline is that of 3.0.
override check_view_lef_command = python3 scripts/check_views.py --design $(DESIGN_NAME) lef --layout $(BUILD)/final.def \
                              --config flow/config.mk grade/3.0/config.mk --site-lef $(SC_LEF)
