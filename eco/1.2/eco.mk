# ==============================================================================
# eco.mk
# Release 1.2 as a metal-only ECO on the routed 1.1 database
# ==============================================================================

# The 1.0 and 1.1 sources, patches, scripts and builds stay as they are. The
# 1.2 copy of the sources takes the 1.1 patches and then its own, and the
# edit rewires spare cells of the 1.1 layout in the metal layers only.

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

ECO12_BUILD        = build/$(DESIGN_NAME)_eco_1_2
ECO12_SRC          = $(ECO12_BUILD)/src
ECO12_STAMPS       = $(ECO12_BUILD)/stamps
ECO12_LOGS         = $(ECO12_BUILD)/logs
ECO12_PATCHES      = $(ECO_PATCHES) $(sort $(wildcard eco/1.2/patches/*.patch))
ECO12_RTL_FILES    = $(addprefix $(ECO12_SRC)/,$(RTL_FILES))
ECO12_SDC          = $(ECO12_SRC)/constraints/falcon_foe_func.sdc
ECO12_NETLIST      = $(ECO12_BUILD)/synth/$(DESIGN_NAME).v
ECO12_START        = $(ECO_BUILD)/final.odb
ECO12_SIGNOFF      = signoff/$(DESIGN_NAME)_eco_1_2.toml
ECO12_CASES        = tests/cases/1.2

include eco/1.2/config.mk

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

eco12_inputs_sources = $(ECO_COPIED_FILES) $(ECO12_PATCHES)
eco12_inputs_synth   = $(ECO12_RTL_FILES) $(ECO12_SDC) constraints/falcon_foe_ports.sdc tools/synth.tcl
eco12_settings_synth = $(eco_settings_synth)

$(ECO12_STAMPS)/%.hash: $$(eco12_inputs_$$*) FORCE
	@mkdir -p $(@D)
	@{ echo "$(eco12_inputs_$*)"; $(foreach v,$(eco12_settings_$*),echo '$(v)=$($(v))';) cat $(eco12_inputs_$*); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: eco 1.2 $* inputs changed"; fi

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

# The 1.1 patches first, then those of 1.2, on a fresh copy of the checkout's
# sources. The copy's design file names the copy's RTL, testbench, model and
# constraints, and the 1.2 patch of the design file names the 1.2 cases.
$(ECO12_SRC)/patched: $(ECO12_STAMPS)/sources.hash
	rm -rf $(ECO12_SRC)
	mkdir -p $(ECO12_SRC)
	cp -r $(ECO_COPIED) $(ECO12_SRC)/
	for patch in $(ECO12_PATCHES); do patch -p1 -s -d $(ECO12_SRC) < $$patch || exit 1; done
	sed -i -E 's#"(rtl|tb|model|constraints)/#"$(ECO12_SRC)/\1/#' $(ECO12_SRC)/design.json
	find $(ECO12_SRC) -name '*.orig' -o -name '*.rej' | { ! grep .; }
	echo $(notdir $(ECO12_PATCHES)) > $@

$(ECO12_RTL_FILES) $(ECO12_SDC): $(ECO12_SRC)/patched ;

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------

$(ECO12_NETLIST): $(ECO12_STAMPS)/synth.hash
	$(call run_synthesis_in,$(ECO12_BUILD)/synth,RTL_FILES='$(ECO12_RTL_FILES)' SDC_FILE=$(ECO12_SDC))

.PHONY: eco12-sources eco12-synth eco12-cases
eco12-sources: $(ECO12_SRC)/patched
eco12-synth: $(ECO12_NETLIST)

# The 1.2 generator writes every case into the 1.2 folder, the two runs that
# 1.2 changes and the others unchanged.
eco12-cases: $(ECO12_SRC)/patched
	python3 $(ECO12_SRC)/model/make_cases.py --out $(ECO12_CASES)

# The 1.2 runs on the 1.1 RTL
include eco/1.2/tests.mk

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------

# The edit rewires spare cells, the route session routes only the changed
# nets with every other wire held, and the splice puts those routes into the
# edited DEF.
eco12_environment = ECO12_BUILD=$(ECO12_BUILD) ECO12_START=$(ECO12_START) BACKEND_THREADS=$(ECO12_THREADS)

eco12_inputs_edit   = $(ECO12_START) eco/1.2/edit.tcl flow/corners.tcl
eco12_settings_edit = $(eco_corners) ECO12_THREADS ECO12_MAGNITUDE_OK ECO12_UPDATE_N ECO12_LOCK_CLEAR_N \
                      ECO12_ACQ_LOAD_N ECO12_KEPT_LOADS ECO12_FLOP_GATE SPARE_TREE_BUFFERS

$(ECO12_BUILD)/eco_edit.def: $(ECO12_STAMPS)/edit.hash
	$(call run_script,eco/1.2/edit.tcl,$(ECO12_LOGS)/edit.log,$(eco12_environment))
	@grep -E "^eco:" $(ECO12_LOGS)/edit.log
$(ECO12_BUILD)/changed_nets.txt $(ECO12_BUILD)/used_spares.txt: $(ECO12_BUILD)/eco_edit.def

.PHONY: eco12-edit
eco12-edit: $(ECO12_BUILD)/eco_edit.def

eco12_inputs_route   = $(ECO12_BUILD)/eco_edit.def $(ECO12_BUILD)/changed_nets.txt eco/1.2/route.tcl
eco12_settings_route = TECH_LEF SC_LEF ADDITIONAL_LEFS ECO12_THREADS ECO12_MIN_LAYER ECO12_MAX_LAYER ROUTE_SEED

$(ECO12_BUILD)/eco_route.def: $(ECO12_STAMPS)/route.hash
	$(call run_script,eco/1.2/route.tcl,$(ECO12_LOGS)/route.log,$(eco12_environment))
	@grep -E "^(route|drc):" $(ECO12_LOGS)/route.log

# The edited DEF with the new routes of the changed nets, every other line
# as 1.1 wrote it
$(ECO12_BUILD)/final.def: $(ECO12_BUILD)/eco_route.def scripts/splice_routes.py
	python3 scripts/splice_routes.py --into $(ECO12_BUILD)/eco_edit.def --routes $(ECO12_BUILD)/eco_route.def \
	    --nets $(ECO12_BUILD)/changed_nets.txt --out $@

.PHONY: eco12-route
eco12-route: $(ECO12_BUILD)/final.def

eco12_environment_finish = $(eco12_environment) ECO12_SDC=$(ECO12_SDC)
eco12_inputs_finish      = $(ECO12_BUILD)/final.def eco/1.2/finish.tcl $(ECO12_SDC) constraints/falcon_foe_ports.sdc \
                           flow/corners.tcl flow/checks.tcl
eco12_settings_finish    = $(eco_corners) ECO12_THREADS FILL_CELLS TAP_CELL_NAME RCX_RULES ECO12_TIMED_PINS

$(ECO12_BUILD)/final.odb: $(ECO12_STAMPS)/finish.hash
	$(call run_script,eco/1.2/finish.tcl,$(ECO12_LOGS)/finish.log,$(eco12_environment_finish))
	@grep -E "^(spare|slack) " $(ECO12_LOGS)/finish.log
$(ECO12_BUILD)/final.v: $(ECO12_BUILD)/final.odb

eco12_inputs_gds   = $(ECO12_BUILD)/final.def flow/gds_merge.py
eco12_settings_gds = $(settings_gds)

$(ECO12_BUILD)/final.gds: $(ECO12_STAMPS)/gds.hash
	@mkdir -p $(ECO12_LOGS)
	$(PYTHON_EXE) flow/gds_merge.py $(ECO12_BUILD)/final.def $@ > $(ECO12_LOGS)/gds.log 2>&1 || { tail -20 $(ECO12_LOGS)/gds.log; exit 1; }
	@grep "^gds:" $(ECO12_LOGS)/gds.log

# The scan chains are those of 1.1 and 1.0.
$(ECO12_BUILD)/scan_chains.txt: $(ECO_BUILD)/scan_chains.txt
	cp $< $@

.PHONY: eco12 eco12-gds
eco12: $(ECO12_NETLIST) $(ECO12_BUILD)/final.odb $(ECO12_BUILD)/final.def $(ECO12_BUILD)/final.v $(ECO12_BUILD)/scan_chains.txt
eco12-gds: $(ECO12_BUILD)/final.gds

# ------------------------------------------------------------------------------
# Checks of the 1.2 layout
# ------------------------------------------------------------------------------

ECO12_CHECKS_DIR   = $(ECO12_BUILD)/checks
ECO12_SELFTEST     = $(ECO12_CHECKS_DIR)/selftest

# The chip's clock tree still holds the two clock pins within 80 ps.
.PHONY: eco12-crossing-report eco12-check-spares eco12-check-spares-selftest eco12-masks eco12-masks-selftest
eco12-crossing-report: $(ECO12_BUILD)/final.odb
	$(call crossing_report,$(ECO12_BUILD),$(ECO12_SDC),$(ECO_CROSSING_TARGET))

# Spare cells: the used ones are those on the edit's list, the rest tied
eco12-check-spares:
	$(spares_command) --design $(ECO12_BUILD)/final.def --used $(ECO12_BUILD)/used_spares.txt \
	    --out $(ECO12_CHECKS_DIR)/spares.txt

# Bad input: the list without its first cell
eco12-check-spares-selftest:
	@rm -rf $(ECO12_SELFTEST)/spares
	@mkdir -p $(ECO12_SELFTEST)/spares
	tail -n +2 $(ECO12_BUILD)/used_spares.txt > $(ECO12_SELFTEST)/spares/used_spares.txt
	@if $(spares_command) --design $(ECO12_BUILD)/final.def --used $(ECO12_SELFTEST)/spares/used_spares.txt \
	    --out $(ECO12_SELFTEST)/spares/spares.txt > $(ECO12_SELFTEST)/spares/spares.log 2>&1; then \
	    echo "selftest: spares passed a list without $$(head -1 $(ECO12_BUILD)/used_spares.txt | cut -d' ' -f1)"; exit 1; fi
	@grep -m1 "^MISS spare_unlisted $$(head -1 $(ECO12_BUILD)/used_spares.txt | cut -d' ' -f1) " $(ECO12_SELFTEST)/spares/spares.txt || \
	    { echo "selftest: spares failed for another reason"; tail -5 $(ECO12_SELFTEST)/spares/spares.txt; exit 1; }
	@echo "selftest: the spare check failed on a used cell missing from the list"

# Masks: the layers and nets that differ from 1.1, none of them held
ECO12_HELD_LAYERS  = V5 M6 V6 M7 V7 M8 V8 M9
masks_command      = python3 scripts/mask_diff.py --start $(ECO_BUILD)/final.def --lef $(TECH_LEF) \
                     --held $(ECO12_HELD_LAYERS)

eco12-masks:
	@mkdir -p $(ECO12_CHECKS_DIR)
	$(masks_command) --final $(ECO12_BUILD)/final.def --out $(ECO12_CHECKS_DIR)/masks.txt

# Bad input: the 1.0 layout as the later one against 1.1, with M6 held,
# which the 1.1 repair routes changed
eco12-masks-selftest:
	@mkdir -p $(ECO12_SELFTEST)
	@if python3 scripts/mask_diff.py --start $(ECO_BUILD)/final.def --lef $(TECH_LEF) --held M6 \
	    --final $(BUILD)/final.def --out $(ECO12_SELFTEST)/masks.txt > $(ECO12_SELFTEST)/masks.log 2>&1; then \
	    echo "selftest: masks passed the 1.0 layout against 1.1 with M6 held"; exit 1; fi
	@grep -m1 "^MISS masks layer M6 is held and differs" $(ECO12_SELFTEST)/masks.txt || \
	    { echo "selftest: masks failed for another reason"; tail -5 $(ECO12_SELFTEST)/masks.txt; exit 1; }
	@echo "selftest: the mask check failed on a held layer that differs"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

ECO12_VIEWS_DIR    = $(ECO12_BUILD)/views
ECO12_VIEW_LIBS    = $(ECO12_VIEWS_DIR)/$(DESIGN_NAME)_SS.lib $(ECO12_VIEWS_DIR)/$(DESIGN_NAME)_FF.lib
ECO12_VIEW_LEF     = $(ECO12_VIEWS_DIR)/$(DESIGN_NAME).lef
ECO12_VIEWS_COPY   = views/1.2
ECO12_BENCH        = $(ECO12_SRC)/tb/falcon_foe_tb.sv

eco12_inputs_views   = $(ECO12_BUILD)/final.odb flow/views.tcl $(ECO12_SDC) $(BACKEND_SDC) $(BACKEND_TCL)
eco12_settings_views = $(settings_views)

# Each corner's views come from a session of their own.
$(ECO12_VIEWS_DIR)/$(DESIGN_NAME)_%.lib: $(ECO12_STAMPS)/views.hash
	$(call run_script,flow/views.tcl,$(ECO12_LOGS)/views_$*.log,RESULTS_DIR=$(ECO12_BUILD) \
	    BACKEND_THREADS=$(ECO12_THREADS) VIEW_CORNER=$* VIEWS_DIR=$(ECO12_VIEWS_DIR) SDC_FILE=$(ECO12_SDC) \
	    VIEWS_MODES='func $(ECO12_SDC) shift constraints/falcon_foe_shift.sdc')
$(ECO12_VIEW_LEF): $(ECO12_VIEWS_DIR)/$(DESIGN_NAME)_$(VIEWS_MAIN_CORNER).lib

# The power and IR reports of the 1.2 layout, the workload from the 1.2
# testbench
eco12-reports: $(ECO12_BUILD)/final.odb $(ECO12_BUILD)/final.def $(ECO12_BUILD)/final.v
	$(MAKE) --no-print-directory reports REPORTS_FROM=$(ECO12_BUILD) REPORTS_DIR=$(ECO12_BUILD)/reports \
	    REPORTS_CONFIG=$(ECO12_SIGNOFF) SDC_FILE=$(ECO12_SDC) BENCH_FILE=$(ECO12_BENCH)

.PHONY: eco12-views eco12-views-commit eco12-reports
eco12-views: $(ECO12_BUILD)/final.gds $(ECO12_VIEW_LIBS) $(ECO12_VIEW_LEF)
	@$(MAKE) --no-print-directory eco12-reports

eco12-views-commit: $(ECO12_VIEW_LEF) $(ECO12_VIEW_LIBS)
	@mkdir -p $(ECO12_VIEWS_COPY)
	cp $(ECO12_VIEW_LEF) $(ECO12_VIEW_LIBS) $(ECO12_VIEWS_COPY)/

# ------------------------------------------------------------------------------
# Own checks and reports on the 1.2 layout
# ------------------------------------------------------------------------------

# The 1.0 checks read the 1.2 build folder, and their gate-level runs take
# the 1.2 testbench, which reads the 1.2 cases.
eco12_check_variables = BUILD=$(ECO12_BUILD) CHECKS_DIR=$(ECO12_CHECKS_DIR) SDC_FILE=$(ECO12_SDC) \
    SIGNOFF_RESULTS=build/signoff/$(DESIGN_NAME)_eco_1_2 BENCH_FILE=$(ECO12_BENCH)

.PHONY: eco12-checks eco12-checks-selftest eco12-clock-report eco12-check-floorplan eco12-check-views \
        eco12-pictures eco12-drop-map
eco12-checks: $(ECO12_BUILD)/scan_chains.txt
	@status=0; \
	$(MAKE) --no-print-directory checks $(eco12_check_variables) || status=1; \
	$(MAKE) --no-print-directory eco12-check-spares || status=1; \
	$(MAKE) --no-print-directory eco12-masks || status=1; \
	grep -H "^FIGURE\|^RESULT" $(ECO12_CHECKS_DIR)/spares.txt $(ECO12_CHECKS_DIR)/masks.txt; \
	exit $$status

# The 1.0 checks are seen to fail by make checks-selftest; the spare and mask
# checks are those that 1.2 changes or adds.
eco12-checks-selftest: eco12-check-spares-selftest eco12-masks-selftest

eco12-clock-report: $(ECO12_BUILD)/final.odb
	@mkdir -p $(ECO12_LOGS)
	RESULTS_DIR=$(ECO12_BUILD) SDC_FILE=$(ECO12_SDC) $(LAYOUT) -exit scripts/clock_report.tcl > $(ECO12_LOGS)/clock_report.log 2>&1 || \
	    { grep -E "^clock:|ERROR|^Error" $(ECO12_LOGS)/clock_report.log; cat $(ECO12_BUILD)/reports/clock_report.txt; exit 1; }
	@cat $(ECO12_BUILD)/reports/clock_report.txt

# The floorplan is that of 1.0, and the 1.2 final layout stands for the
# placed one.
eco12-check-floorplan: $(BUILD)/floorplan.def $(ECO12_BUILD)/final.def $(ECO12_BUILD)/scan_chains.txt
	python3 scripts/check_floorplan.py --config flow/config.mk --lef $(ALL_LEF) --floorplan $(BUILD)/floorplan.def \
	    --chains $(ECO12_BUILD)/scan_chains.txt --placed $(ECO12_BUILD)/final.def

eco12-check-views:
	$(MAKE) --no-print-directory check-views $(eco12_check_variables) VIEWS_DIR=$(ECO12_VIEWS_DIR) \
	    VIEW_CHECKS=$(ECO12_BUILD)/view_checks

# The pictures of the whole layout, and one of the rewired spares and the
# routes of the changed nets
eco12-pictures:
	$(MAKE) --no-print-directory pictures $(eco12_check_variables)
	$(PYTHON_EXE) scripts/eco_picture.py --def $(ECO12_BUILD)/final.def --lef $(ALL_LEF) \
	    --nets $(ECO12_BUILD)/changed_nets.txt --spares $(ECO12_BUILD)/used_spares.txt \
	    --out $(ECO12_BUILD)/pictures/eco_routes.png

eco12-drop-map:
	$(MAKE) --no-print-directory drop-map $(eco12_check_variables)
