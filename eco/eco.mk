# ==============================================================================
# eco.mk
# Release 1.1 as an ECO on the routed 1.0 database
# ==============================================================================

# The 1.0 sources, scripts and build stay as they are. The ECO works on a
# patched copy of the sources and on a copy of the 1.0 final database, and
# passes its settings to each session as environment assignments, so that no
# 1.0 stage sees them.

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

ECO_BUILD          = build/$(DESIGN_NAME)_eco
ECO_SRC            = $(ECO_BUILD)/src
ECO_STAMPS         = $(ECO_BUILD)/stamps
ECO_LOGS           = $(ECO_BUILD)/logs
ECO_PATCHES        = $(sort $(wildcard eco/patches/*.patch))
ECO_COPIED         = rtl constraints tb model design.json
ECO_COPIED_FILES   = $(shell find $(ECO_COPIED) -type f | sort)
ECO_RTL_FILES      = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_SDC            = $(ECO_SRC)/constraints/falcon_foe_func.sdc
ECO_NETLIST        = $(ECO_BUILD)/synth/$(DESIGN_NAME).v
ECO_START          = $(BUILD)/final.odb
ECO_SIGNOFF        = signoff/$(DESIGN_NAME)_eco.toml

include eco/config.mk

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

eco_inputs_sources = $(ECO_COPIED_FILES) $(ECO_PATCHES)
eco_inputs_synth   = $(ECO_RTL_FILES) $(ECO_SDC) constraints/falcon_foe_ports.sdc tools/synth.tcl
eco_settings_synth = LIB_FILES DONT_USE_CELLS CLOCK_GATE_CELL NUM_CORES

$(ECO_STAMPS)/%.hash: $$(eco_inputs_$$*) FORCE
	@mkdir -p $(@D)
	@{ echo "$(eco_inputs_$*)"; $(foreach v,$(eco_settings_$*),echo '$(v)=$($(v))';) cat $(eco_inputs_$*); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: eco $* inputs changed"; fi

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

# The copy's design file names the copy's RTL, testbench, model and
# constraints; the test inputs and documents stay those of the checkout.
$(ECO_SRC)/patched: $(ECO_STAMPS)/sources.hash
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	sed -i -E 's#"(rtl|tb|model|constraints)/#"$(ECO_SRC)/\1/#' $(ECO_SRC)/design.json
	find $(ECO_SRC) -name '*.orig' -o -name '*.rej' | { ! grep .; }
	echo $(notdir $(ECO_PATCHES)) > $@

$(ECO_RTL_FILES) $(ECO_SDC): $(ECO_SRC)/patched ;

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------

$(ECO_NETLIST): $(ECO_STAMPS)/synth.hash
	$(call run_synthesis_in,$(ECO_BUILD)/synth,RTL_FILES='$(ECO_RTL_FILES)' SDC_FILE=$(ECO_SDC))

.PHONY: eco-sources eco-synth
eco-sources: $(ECO_SRC)/patched
eco-synth: $(ECO_NETLIST)

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------

# The edit adds the settings copies and the spare cells and routes them, the
# repair adds the hold cells of the crossings, and the 1.0 finish script fills
# the rows and writes the final database.
eco_environment = RESULTS_DIR=$(ECO_BUILD) ECO_START=$(ECO_START) ECO_NETLIST=$(ECO_NETLIST) ECO_SDC=$(ECO_SDC) \
    BACKEND_THREADS=$(ECO_THREADS)

eco_corners            = TECH_LEF SC_LEF ADDITIONAL_LEFS CORNERS SS_LIB_FILES FF_LIB_FILES ECO_THREADS
eco_inputs_edit        = $(ECO_START) $(ECO_NETLIST) eco/edit.tcl eco/spares.tcl $(BACKEND_TCL)
eco_settings_edit      = $(eco_corners) MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER ROUTE_SEED \
                         ECO_COPIES ECO_COPY_FLOP ECO_COPY_INVERTER $(ECO_SPARE_SETTINGS)
eco_inputs_repair      = $(ECO_BUILD)/eco_edit.odb eco/repair.tcl $(ECO_HOOKS) $(ECO_SDC) constraints/falcon_foe_ports.sdc $(BACKEND_TCL)
eco_settings_repair    = $(eco_corners) DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER \
                         ROUTE_SEED RCX_RULES ECO_HOLD_CELLS ECO_SETUP_MARGIN ECO_HOLD_MARGIN
eco_inputs_finish      = $(ECO_BUILD)/eco.odb flow/finish.tcl $(BACKEND_TCL)
eco_settings_finish    = $(eco_corners) FILL_CELLS TAP_CELL_NAME
eco_inputs_gds         = $(ECO_BUILD)/final.def flow/gds_merge.py
eco_settings_gds       = $(settings_gds)

$(ECO_BUILD)/eco_edit.odb: $(ECO_STAMPS)/edit.hash
	$(call run_script,eco/edit.tcl,$(ECO_LOGS)/edit.log,$(eco_environment))
	@grep -E "^(eco|drc):" $(ECO_LOGS)/edit.log

$(ECO_BUILD)/eco.odb: $(ECO_STAMPS)/repair.hash
	$(call run_script,eco/repair.tcl,$(ECO_LOGS)/repair.log,$(eco_environment))
	@grep -E "^(eco|drc|crossing):|^slack " $(ECO_LOGS)/repair.log

$(ECO_BUILD)/final.odb: $(ECO_STAMPS)/finish.hash
	$(call run_script,flow/finish.tcl,$(ECO_LOGS)/finish.log,$(eco_environment))
	@grep -E "^fill:" $(ECO_LOGS)/finish.log
$(ECO_BUILD)/final.def $(ECO_BUILD)/final.v: $(ECO_BUILD)/final.odb

$(ECO_BUILD)/final.gds: $(ECO_STAMPS)/gds.hash
	@mkdir -p $(ECO_LOGS)
	$(PYTHON_EXE) flow/gds_merge.py $(ECO_BUILD)/final.def $@ > $(ECO_LOGS)/gds.log 2>&1 || { tail -20 $(ECO_LOGS)/gds.log; exit 1; }
	@grep "^gds:" $(ECO_LOGS)/gds.log

# The scan chains and the floorplan are those of 1.0, which the ECO keeps.
$(ECO_BUILD)/scan_chains.txt: $(BUILD)/scan_chains.txt
	cp $< $@

.PHONY: eco eco-gds
eco: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/scan_chains.txt
eco-gds: $(ECO_BUILD)/final.gds

# ------------------------------------------------------------------------------
# Checks of the ECO layout
# ------------------------------------------------------------------------------

# The chip's clock tree holds the two clock pins within 80 ps of each other.
ECO_CROSSING_TARGET = 80

.PHONY: eco-crossing-report
eco-crossing-report: $(ECO_BUILD)/final.odb
	$(call crossing_report,$(ECO_BUILD),$(ECO_SDC),$(ECO_CROSSING_TARGET))

# Spare cells: groups, places, ties and clocks
ECO_CHECKS_DIR   = $(ECO_BUILD)/checks
SPARES_SELFTEST  = $(ECO_CHECKS_DIR)/spares_selftest
spares_command   = python3 scripts/check_spares.py --lef $(ALL_LEF)

.PHONY: check-spares check-spares-selftest
check-spares:
	$(spares_command) --design $(ECO_BUILD)/final.def --out $(ECO_CHECKS_DIR)/spares.txt

# spares_bad KIND, MISS: a bad copy of the final DEF must fail with MISS
define spares_bad
	$(spares_command) --design $(ECO_BUILD)/final.def --bad $(1) --write $(SPARES_SELFTEST)/$(1).def
	@if $(spares_command) --design $(SPARES_SELFTEST)/$(1).def --out $(SPARES_SELFTEST)/$(1).txt \
	    > $(SPARES_SELFTEST)/$(1).log 2>&1; then echo "selftest: spares $(1) passed its bad input"; exit 1; fi
	@grep -m1 "^MISS $(2)" $(SPARES_SELFTEST)/$(1).txt || \
	    { echo "selftest: spares $(1) failed for another reason"; tail -5 $(SPARES_SELFTEST)/$(1).txt; exit 1; }
endef

# Bad inputs: the first group without its tie, moved into the bank channel,
# or gone.
check-spares-selftest:
	@rm -rf $(SPARES_SELFTEST)
	@mkdir -p $(SPARES_SELFTEST)
	$(call spares_bad,no_tie,spare_ties group .* has no tie cell)
	$(call spares_bad,channel,spare_place .* lies in the bank channel)
	$(call spares_bad,missing,spare_groups no group at grid point)
	@echo "selftest: every spare check failed on its bad input"

# ------------------------------------------------------------------------------
# Test cases
# ------------------------------------------------------------------------------

# The patched model writes every case, the 1.0 ones unchanged and the case of
# the 1.1 runs as well.
.PHONY: eco-cases
eco-cases: $(ECO_SRC)/patched
	python3 $(ECO_SRC)/model/make_cases.py --out tests/cases

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

ECO_VIEWS_DIR    = $(ECO_BUILD)/views
ECO_VIEW_LIBS    = $(ECO_VIEWS_DIR)/$(DESIGN_NAME)_SS.lib $(ECO_VIEWS_DIR)/$(DESIGN_NAME)_FF.lib
ECO_VIEW_LEF     = $(ECO_VIEWS_DIR)/$(DESIGN_NAME).lef
ECO_VIEWS_COPY   = views/1.1

eco_inputs_views   = $(ECO_BUILD)/final.odb flow/views.tcl $(ECO_SDC) $(BACKEND_SDC) $(BACKEND_TCL)
eco_settings_views = $(settings_views)

# Each corner's views come from a session of their own.
$(ECO_VIEWS_DIR)/$(DESIGN_NAME)_%.lib: $(ECO_STAMPS)/views.hash
	$(call run_script,flow/views.tcl,$(ECO_LOGS)/views_$*.log,$(eco_environment) VIEW_CORNER=$* \
	    VIEWS_DIR=$(ECO_VIEWS_DIR) SDC_FILE=$(ECO_SDC) VIEWS_MODES='func $(ECO_SDC) shift constraints/falcon_foe_shift.sdc')
$(ECO_VIEW_LEF): $(ECO_VIEWS_DIR)/$(DESIGN_NAME)_$(VIEWS_MAIN_CORNER).lib

# The power and IR reports of the ECO layout
eco-reports: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v
	$(MAKE) --no-print-directory reports REPORTS_FROM=$(ECO_BUILD) REPORTS_DIR=$(ECO_BUILD)/reports \
	    REPORTS_CONFIG=$(ECO_SIGNOFF) SDC_FILE=$(ECO_SDC)

.PHONY: eco-views eco-views-commit eco-reports
eco-views: $(ECO_BUILD)/final.gds $(ECO_VIEW_LIBS) $(ECO_VIEW_LEF)
	@$(MAKE) --no-print-directory eco-reports

eco-views-commit: $(ECO_VIEW_LEF) $(ECO_VIEW_LIBS)
	@mkdir -p $(ECO_VIEWS_COPY)
	cp $(ECO_VIEW_LEF) $(ECO_VIEW_LIBS) $(ECO_VIEWS_COPY)/

# ------------------------------------------------------------------------------
# Own checks and reports on the ECO layout
# ------------------------------------------------------------------------------

# The 1.0 checks read the ECO's build folder. Their targets have no layout
# prerequisite, so the recursive call builds nothing of 1.0.
eco_check_variables = BUILD=$(ECO_BUILD) CHECKS_DIR=$(ECO_CHECKS_DIR) SDC_FILE=$(ECO_SDC) \
    SIGNOFF_RESULTS=build/signoff/$(DESIGN_NAME)_eco

.PHONY: eco-checks eco-checks-selftest eco-clock-report eco-check-floorplan eco-check-views eco-pictures eco-drop-map
eco-checks: $(ECO_BUILD)/scan_chains.txt
	@status=0; \
	$(MAKE) --no-print-directory checks $(eco_check_variables) || status=1; \
	$(MAKE) --no-print-directory check-spares || status=1; \
	grep -H "^FIGURE\|^RESULT" $(ECO_CHECKS_DIR)/spares.txt; \
	exit $$status

# The 1.0 checks are seen to fail by make checks-selftest, and the spare
# check is the one that the ECO adds.
eco-checks-selftest: check-spares-selftest

eco-clock-report: $(ECO_BUILD)/final.odb
	@mkdir -p $(ECO_LOGS)
	RESULTS_DIR=$(ECO_BUILD) SDC_FILE=$(ECO_SDC) $(LAYOUT) -exit scripts/clock_report.tcl > $(ECO_LOGS)/clock_report.log 2>&1 || \
	    { grep -E "^clock:|ERROR|^Error" $(ECO_LOGS)/clock_report.log; cat $(ECO_BUILD)/reports/clock_report.txt; exit 1; }
	@cat $(ECO_BUILD)/reports/clock_report.txt

# The floorplan is that of 1.0, and the ECO's final layout stands for the
# placed one.
eco-check-floorplan: $(BUILD)/floorplan.def $(ECO_BUILD)/final.def $(ECO_BUILD)/scan_chains.txt
	python3 scripts/check_floorplan.py --config flow/config.mk --lef $(ALL_LEF) --floorplan $(BUILD)/floorplan.def \
	    --chains $(ECO_BUILD)/scan_chains.txt --placed $(ECO_BUILD)/final.def

eco-check-views:
	$(MAKE) --no-print-directory check-views $(eco_check_variables) VIEWS_DIR=$(ECO_VIEWS_DIR) \
	    VIEW_CHECKS=$(ECO_BUILD)/view_checks

eco-pictures:
	$(MAKE) --no-print-directory pictures $(eco_check_variables)

eco-drop-map:
	$(MAKE) --no-print-directory drop-map $(eco_check_variables)
