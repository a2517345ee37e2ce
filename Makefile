# ==============================================================================
# Makefile
# Synthesis, layout stages and checks for falcon_foe
# ==============================================================================

include flow/config.mk
# The 1,250 MHz grade's own make replaces some of those settings.
ifdef GRADE
include grade/config.mk
endif
# The low-power grade's make replaces some of the grade's.
ifeq ($(GRADE_RELEASE),2.1)
include grade/2.1/config.mk
endif
# Release 3.0 reads those of 2.1 in its own folders, then its own.
ifeq ($(GRADE_RELEASE),3.0)
include grade/3.0/config.mk
endif
include tools/tools.mk

SHELL        = /bin/bash
.SHELLFLAGS  = -o pipefail -c
.SECONDEXPANSION:
.SECONDARY:

# LANES overrides the RTL's default lane count, for trial synthesis only.
export LANES              ?=
BUILD                      = build/$(DESIGN_NAME)$(if $(LANES),_lanes$(LANES))

export RTL_FILES          ?= $(shell sed -e 's://.*::' rtl/files.f)
export SDC_FILE            = constraints/falcon_foe_func.sdc
SDC_FILES                  = $(SDC_FILE) constraints/falcon_foe_ports.sdc
export SYNTH_DIR           = $(BUILD)/synth
export SYNTH_NETLIST       = $(SYNTH_DIR)/$(DESIGN_NAME).v
export SYNTH_KEEP_MODULES  = 0
export RESULTS_DIR         = $(BUILD)
export LOG_DIR             = $(BUILD)/logs

STAMPS                     = $(BUILD)/stamps
LAYOUT_TCL                 = flow/libraries.tcl flow/checks.tcl
SIGNOFF                    = signoff/$(DESIGN_NAME).toml

.PHONY: all synth floorplan place ci ci-function ci-place ci-eco-function ci-eco12-function ci-equivalence ci-early ci-check-floorplan \
        ci-grade-function ci-grade-place ci-grade-equivalence ci-grade-early \
        ci-lp-function ci-lp-place ci-lp-equivalence ci-lp-early \
        ci-wide-function ci-wide-place ci-wide-equivalence ci-wide-early ci-wide-check-floorplan equivalence equivalence-final early check-floorplan lanes units clean FORCE
all: place

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stage is redone when the content of its inputs or its settings changes.
# Each stamp holds a hash of them and is rewritten only when that hash moves.
inputs_synth        = $(RTL_FILES) tools/synth.tcl $(SDC_FILES)
inputs_floorplan    = $(SYNTH_NETLIST) flow/floorplan.tcl $(SDC_FILES) $(LAYOUT_TCL)
inputs_scan_swap    = $(BUILD)/floorplan.odb flow/scan_swap.tcl $(LAYOUT_TCL)
inputs_power_grid   = $(BUILD)/scan_swap.odb flow/power_grid.tcl $(LAYOUT_TCL)
inputs_global_place = $(BUILD)/power_grid.odb flow/global_place.tcl $(SDC_FILES) $(LAYOUT_TCL)
inputs_scan_stitch  = $(BUILD)/global_place.odb flow/scan_stitch.tcl $(SDC_FILES) $(LAYOUT_TCL)
inputs_detail_place = $(BUILD)/scan_stitch.odb flow/detail_place.tcl $(SDC_FILES) $(LAYOUT_TCL)

libraries             = TECH_LEF SC_LEF ADDITIONAL_LEFS LIB_FILES NUM_CORES
settings_synth        = LANES LIB_FILES DONT_USE_CELLS CLOCK_GATE_CELL NUM_CORES
settings_floorplan    = $(libraries) CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN CORE_SITES CORE_ROWS PLACE_SITE \
                        MACRO_PLACE_HALO MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y MACRO_PIN_KEEPOUT \
                        CAPTURE_WIDTH WEST_CHANNEL BANK_CHANNEL BANK_GAP BANK_A_MACROS BANK_B_MACROS \
                        REPLICA_MACRO METRIC_MACRO IO_PLACER_H IO_PLACER_V TAP_CELL_NAME TAPCELL_DISTANCE
settings_scan_swap    = $(libraries) SCAN_EXCLUDE
settings_power_grid   = $(libraries) PDN_M9_WIDTH PDN_M9_PITCH PDN_M9_OFFSET PDN_M8_WIDTH PDN_M8_SPACING \
                        PDN_M8_PITCH PDN_M8_OFFSET PDN_STACK_CUTS PDN_PIN_LAYER
settings_global_place = $(libraries) DONT_USE_CELLS PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
                        CLOCK_WIRE_LAYER
settings_scan_stitch  = $(libraries) SCAN_CHAINS
settings_detail_place = $(settings_global_place) TAP_CELL_NAME

STAGES = floorplan scan_swap power_grid global_place scan_stitch detail_place

$(addprefix $(STAMPS)/,$(addsuffix .hash,synth $(STAGES))): $(STAMPS)/%.hash: $$(inputs_$$*) FORCE
	@mkdir -p $(@D)
	@{ echo "$(inputs_$*)"; $(foreach v,$(settings_$*),echo '$(v)=$($(v))';) cat $(inputs_$*); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $* inputs changed"; fi

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

$(SYNTH_NETLIST): $(STAMPS)/synth.hash
	$(run_synthesis)

$(STAGES:%=$(BUILD)/%.odb): $(BUILD)/%.odb: $(STAMPS)/%.hash
	$(call run_layout,$*)

$(BUILD)/floorplan.def: $(BUILD)/floorplan.odb
$(BUILD)/detail_place.def $(BUILD)/detail_place.v: $(BUILD)/detail_place.odb

synth: $(SYNTH_NETLIST)
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/detail_place.odb

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

equivalence: $(BUILD)/detail_place.v
	$(call run_equivalence,$<)

# The routed netlist against the RTL. The sign-off's own comparison of the
# two rests some of its compare points on random cycles, not on a proof.
equivalence-final: $(BUILD)/final.v
	$(call run_equivalence,$<)

early: $(BUILD)/detail_place.def
	signoff run $(SIGNOFF) -j $(NUM_CORES) --early $<

# Worst setup slack, total and failing endpoints by unit at one stage, slow corner
UNIT_STAGE ?= detail_place
.PHONY: unit-slacks
unit-slacks: $(BUILD)/$(UNIT_STAGE).odb
	@mkdir -p $(BUILD)/reports $(LOG_DIR)
	UNIT_STAGE=$(UNIT_STAGE) UNIT_REPORT=$(BUILD)/reports/units_$(UNIT_STAGE).txt CORNERS=SS \
	    $(LAYOUT) -exit scripts/unit_slacks.tcl > $(LOG_DIR)/units_$(UNIT_STAGE).log 2>&1 || \
	    { tail -20 $(LOG_DIR)/units_$(UNIT_STAGE).log; exit 1; }
	@cat $(BUILD)/reports/units_$(UNIT_STAGE).txt

# The named path groups of a trial layout: bank read, broadcast, estimate
# outputs and crossings, slow corner
.PHONY: trial-paths
trial-paths: $(BUILD)/$(UNIT_STAGE).odb
	@mkdir -p $(BUILD)/reports $(LOG_DIR)
	UNIT_STAGE=$(UNIT_STAGE) PATHS_REPORT=$(BUILD)/reports/paths_$(UNIT_STAGE).txt CORNERS=SS \
	    $(LAYOUT) -exit scripts/trial_paths.tcl > $(LOG_DIR)/paths_$(UNIT_STAGE).log 2>&1 || \
	    { tail -20 $(LOG_DIR)/paths_$(UNIT_STAGE).log; exit 1; }
	@cat $(BUILD)/reports/paths_$(UNIT_STAGE).txt

check_floorplan_command = python3 scripts/check_floorplan.py --config flow/config.mk \
    --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --floorplan $(BUILD)/floorplan.def --chains $(BUILD)/scan_chains.txt

check-floorplan: $(BUILD)/floorplan.def $(BUILD)/detail_place.def
	$(check_floorplan_command) --placed $(BUILD)/detail_place.def

# Every step runs, and the target fails if any of them did.
CI_STEPS = function eco-function eco12-function place equivalence early check-floorplan \
           grade-function grade-place grade-equivalence grade-early \
           lp-function lp-place lp-equivalence lp-early \
           wide-function wide-place wide-equivalence wide-early wide-check-floorplan

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    if $(MAKE) ci-$$step; then passed=$$((passed + 1)); echo "ci: $$step passed"; \
	    else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function:
	signoff run $(SIGNOFF) -j $(NUM_CORES) --only lock,design,bench,coverage,mutants --out build/ci/function

# The 1.1 ECO's configuration on its patched sources
ci-eco-function: eco-sources
	signoff run $(ECO_SIGNOFF) -j $(NUM_CORES) --only lock,design,bench --out build/ci/eco_function

# The 1.2 ECO's configuration, whose bench holds the rewritten runs
ci-eco12-function: eco12-sources
	signoff run $(ECO12_SIGNOFF) -j $(NUM_CORES) --only lock,design,bench --out build/ci/eco12_function

# The 1,250 MHz grade: its bench, coverage and mutants on the grade's RTL,
# then its flow through placement, the proof of that netlist and the early
# sign-off of what it placed
ci-grade-function: grade-sources
	signoff run $(GRADE_SIGNOFF) -j $(NUM_CORES) --only lock,design,bench,coverage,mutants --out build/ci/grade_function

ci-grade-place: grade-place
ci-grade-equivalence: grade-equivalence
ci-grade-early: grade-early

# The low-power grade: its bench on its sources, then the same steps
ci-lp-function: lp-sources
	signoff run $(LP_SIGNOFF) -j $(NUM_CORES) --only lock,design,bench --out build/ci/lp_function

ci-lp-place: lp-place
ci-lp-equivalence: lp-equivalence
ci-lp-early: lp-early

# Release 3.0: its lock and design, and its sources shown equal to those of
# 2.1 in place of a second run of the same bench; then the same steps
ci-wide-function: wide-same-sources
	signoff run $(WIDE_SIGNOFF) -j $(NUM_CORES) --only lock,design --out build/ci/wide_function

ci-wide-place: wide-place
ci-wide-equivalence: wide-equivalence
ci-wide-early: wide-early
ci-wide-check-floorplan: wide-check-floorplan

ci-place: place
ci-equivalence: equivalence
ci-early: early
ci-check-floorplan: check-floorplan

# cells at each lane count the plan allows
lanes:
	for count in 6 7 8 9 10; do $(MAKE) synth LANES=$$count || exit 1; done

# cells by unit, from a run that keeps the modules
units: SYNTH_DIR = $(BUILD)/units
units: SYNTH_KEEP_MODULES = 1
units:
	$(run_synthesis)
	$(report_units)

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

# The pictures read the final DEF as it stands and never start the flow, so a
# missing DEF fails here instead of rebuilding the layout.
PICTURES_DIR               = $(BUILD)/pictures
PICTURE_INPUTS             = --def $(BUILD)/final.def --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

.PHONY: pictures
pictures:
	$(PYTHON_EXE) scripts/unit_pictures.py $(PICTURE_INPUTS) --out $(PICTURES_DIR)
	$(PYTHON_EXE) scripts/layout_image.py $(PICTURE_INPUTS) --out $(PICTURES_DIR)/routing.png

clean:
	rm -rf $(BUILD)/*

FORCE:
include flow/backend.mk
include flow/checks.mk
include flow/reports.mk
ifndef GRADE
include eco/eco.mk
include eco/1.2/eco.mk
include grade/grade.mk
include grade/2.1/lp.mk
include grade/3.0/wide.mk
endif
