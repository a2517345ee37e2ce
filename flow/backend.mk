# ==============================================================================
# backend.mk
# Clock tree, routing, finishing and hand-off views
# ==============================================================================

# ------------------------------------------------------------------------------
# Settings: corners
# ------------------------------------------------------------------------------

export BACKEND_THREADS          = 6
export CORNERS                  = SS FF
export SS_LIB_FILES             = $(LIB_FILES)
export FF_LIB_FILES             = $(subst _SS_,_FF_,$(LIB_FILES))
export RCX_RULES                = $(PLATFORM_DIR)/rcx_patterns.rules

# ------------------------------------------------------------------------------
# Settings: clock tree
# ------------------------------------------------------------------------------

export BACKEND_HOOKS            = tools/backend_hooks.tcl
export CTS_ROOT_GATES           = u_capture_gate.u_cell u_broadcast_gate.u_cell u_metric_gate.u_cell \
                                  u_refine_gate.u_cell g_lane*.u_gate.u_cell
export CTS_ROOT_BUFFER          = BUFx16f_ASAP7_75t_L
export CTS_BUFFERS              = BUFx12f_ASAP7_75t_L
export CTS_MAX_SKEW             = 50
export CTS_BALANCE_BUFFER       = BUFx4f_ASAP7_75t_L
export CTS_BALANCE_LIMIT        = 6
export MIN_CLOCK_LAYER          = M4
export SETUP_MARGIN             = 0
export HOLD_MARGIN              = 10

# ------------------------------------------------------------------------------
# Settings: routing
# ------------------------------------------------------------------------------

export ROUTING_ADJUSTMENT       = 0.25
export ROUTE_SEED               = 0

# ------------------------------------------------------------------------------
# Settings: ECO
# ------------------------------------------------------------------------------

export ECO_SETUP_MARGIN         = 0
export ECO_HOLD_MARGIN          = 0
export ECO_SPEF_DIR            ?=

# ------------------------------------------------------------------------------
# Settings: finishing and views
# ------------------------------------------------------------------------------

export FILL_CELLS               = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
                                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
export KLAYOUT_TECH             = $(PLATFORM_DIR)/KLayout/asap7.lyt
export CELL_GDS_FILES           = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                                  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
export EMPTY_GDS_CELLS          = fakeram.*
export VIEWS_DIR                = $(BUILD)/views
export VIEWS_MAIN_CORNER        = SS
export VIEWS_MODES              = func constraints/falcon_foe_func.sdc shift constraints/falcon_foe_shift.sdc

# ------------------------------------------------------------------------------
# Settings: clock report
# ------------------------------------------------------------------------------

export CLOCK_INSERTION_LIMITS   = core_clk 350 axi_clk 420
export CLOCK_SKEW_LIMIT         = 80

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

BACKEND_STAGES = clock_tree global_route detail_route eco finish
BACKEND_TCL    = flow/corners.tcl flow/checks.tcl
BACKEND_SDC    = $(wildcard constraints/*.sdc)
VIEW_LIBS      = $(VIEWS_DIR)/$(DESIGN_NAME)_SS.lib $(VIEWS_DIR)/$(DESIGN_NAME)_FF.lib
VIEW_LEF       = $(VIEWS_DIR)/$(DESIGN_NAME).lef
PYTHON_EXE    ?= python3

.PHONY: cts global-route route eco final gds views views-commit clock-report crossing-report check-views check-views-selftest \
        check-view-lef check-view-liberty check-view-slacks

inputs_clock_tree   = $(BUILD)/detail_place.odb flow/clock_tree.tcl $(BACKEND_HOOKS) $(BACKEND_SDC) $(BACKEND_TCL)
inputs_global_route = $(BUILD)/clock_tree.odb flow/global_route.tcl $(BACKEND_SDC) $(BACKEND_TCL)
inputs_detail_route = $(BUILD)/global_route.odb flow/detail_route.tcl $(BACKEND_SDC) $(BACKEND_TCL)
inputs_eco          = $(BUILD)/detail_route.odb flow/eco.tcl $(BACKEND_SDC) $(BACKEND_TCL)
inputs_finish       = $(BUILD)/eco.odb flow/finish.tcl $(BACKEND_TCL)
inputs_gds          = $(BUILD)/final.def flow/gds_merge.py
inputs_views        = $(BUILD)/final.odb flow/views.tcl $(BACKEND_SDC) $(BACKEND_TCL)

corners               = TECH_LEF SC_LEF ADDITIONAL_LEFS CORNERS SS_LIB_FILES FF_LIB_FILES BACKEND_THREADS
settings_clock_tree   = $(corners) DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER \
                        CLOCK_WIRE_LAYER CTS_ROOT_GATES CTS_ROOT_BUFFER CTS_BUFFERS CTS_MAX_SKEW \
                                  CTS_BALANCE_BUFFER CTS_BALANCE_LIMIT SETUP_MARGIN HOLD_MARGIN
settings_global_route = $(corners) DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER \
                        CLOCK_WIRE_LAYER ROUTING_ADJUSTMENT SETUP_MARGIN HOLD_MARGIN
settings_detail_route = $(corners) MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTE_SEED RCX_RULES
settings_eco          = $(corners) DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER \
                        ROUTE_SEED RCX_RULES ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SPEF_DIR
settings_finish       = $(corners) FILL_CELLS TAP_CELL_NAME
settings_gds          = TECH_LEF SC_LEF ADDITIONAL_LEFS KLAYOUT_TECH CELL_GDS_FILES EMPTY_GDS_CELLS
settings_views        = TECH_LEF SC_LEF ADDITIONAL_LEFS SS_LIB_FILES FF_LIB_FILES BACKEND_THREADS \
                        RCX_RULES FILL_CELLS TAP_CELL_NAME VIEWS_DIR VIEWS_MAIN_CORNER VIEWS_MODES

$(addprefix $(STAMPS)/,$(addsuffix .hash,$(BACKEND_STAGES) gds views)): $(STAMPS)/%.hash: $$(inputs_$$*) FORCE
	@mkdir -p $(@D)
	@{ echo "$(inputs_$*)"; $(foreach v,$(settings_$*),echo '$(v)=$($(v))';) cat $(inputs_$*); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $* inputs changed"; fi

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

$(patsubst %,$(BUILD)/%.odb,$(filter-out finish,$(BACKEND_STAGES))): $(BUILD)/%.odb: $(STAMPS)/%.hash
	$(call run_layout,$*)
	@grep -E "^(clock|drc|eco):|^slack " $(LOG_DIR)/$*.log || true

$(BUILD)/final.odb: $(STAMPS)/finish.hash
	$(call run_layout,finish)
	@grep -E "^fill:" $(LOG_DIR)/finish.log
$(BUILD)/final.def $(BUILD)/final.v: $(BUILD)/final.odb

$(BUILD)/final.gds: $(STAMPS)/gds.hash
	@mkdir -p $(LOG_DIR)
	$(PYTHON_EXE) flow/gds_merge.py $(BUILD)/final.def $@ > $(LOG_DIR)/gds.log 2>&1 || { tail -20 $(LOG_DIR)/gds.log; exit 1; }
	@grep "^gds:" $(LOG_DIR)/gds.log

# Each corner's views come from a session of their own, so that no timing
# of the other corner leaks into its model.
$(VIEWS_DIR)/$(DESIGN_NAME)_SS.lib: export VIEW_CORNER = SS
$(VIEWS_DIR)/$(DESIGN_NAME)_FF.lib: export VIEW_CORNER = FF
$(VIEW_LIBS): LOG_DIR = $(BUILD)/logs/views_$(VIEW_CORNER)
$(VIEW_LIBS): $(STAMPS)/views.hash
	$(call run_layout,views)
$(VIEW_LEF): $(VIEWS_DIR)/$(DESIGN_NAME)_$(VIEWS_MAIN_CORNER).lib

cts: $(BUILD)/clock_tree.odb
global-route: $(BUILD)/global_route.odb
route: $(BUILD)/detail_route.odb
eco: $(BUILD)/eco.odb
final: $(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v
gds: $(BUILD)/final.gds
# The power and IR reports come with the views.
views: $(BUILD)/final.odb $(BUILD)/final.gds $(VIEW_LIBS)
	@$(MAKE) --no-print-directory reports

# committed copies of the abstract and the timing models
views-commit: $(VIEW_LEF) $(VIEW_LIBS)
	@mkdir -p views
	cp $(VIEW_LEF) $(VIEW_LIBS) views/

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

clock-report: $(BUILD)/final.odb
	@mkdir -p $(LOG_DIR)
	$(LAYOUT) -exit scripts/clock_report.tcl > $(LOG_DIR)/clock_report.log 2>&1 || \
	    { grep -E "^clock:|ERROR|^Error" $(LOG_DIR)/clock_report.log; cat $(BUILD)/reports/clock_report.txt; exit 1; }
	@cat $(BUILD)/reports/clock_report.txt

# Paths between the two clocks, one corner a session. The skew that the two
# clock pins may have is the smaller of the slacks that a late (or early)
# axi_aclk takes from: hold into and setup out of the AXI domain (setup into
# and hold out of it). Each is measured with the clocks' own uncertainty and
# must reach the target.
CROSSING_UNCERTAINTY = 28 8
CROSSING_TARGET      = 0

# crossing_report FOLDER, SDC, TARGET: the report of the final database in FOLDER
define crossing_report
	@mkdir -p $(1)/logs $(1)/reports
	@for corner in $(CORNERS); do \
	    RESULTS_DIR=$(1) SDC_FILE=$(2) CROSSING_UNCERTAINTY='$(CROSSING_UNCERTAINTY)' CROSSING_TARGET=$(3) \
	    CORNERS=$$corner $(LAYOUT) -exit scripts/crossing_report.tcl > $(1)/logs/crossing_$$corner.log 2>&1 || \
	        { grep -E "^crossing:|ERROR|^Error" $(1)/logs/crossing_$$corner.log; exit 1; }; \
	done
	@cat $(CORNERS:%=$(1)/reports/crossing_%.txt) | awk -v target=$(3) ' \
	    $$1 == "PATH" { print; paths++; key = $$3 ">" $$4 " " $$5; \
	        if (!(key in worst) || $$6 < worst[key]) worst[key] = $$6 } \
	    $$1 == "ENDPOINTS" { print; counts++ } \
	    END { if (paths != 4 * $(words $(CORNERS)) || counts != paths) { print "crossing: paths missing"; exit 1 } \
	        late = worst["core_clk>axi_clk hold"]; if (worst["axi_clk>core_clk setup"] < late) late = worst["axi_clk>core_clk setup"]; \
	        early = worst["core_clk>axi_clk setup"]; if (worst["axi_clk>core_clk hold"] < early) early = worst["axi_clk>core_clk hold"]; \
	        printf "FIGURE crossing_axi_late_ps %.1f\nFIGURE crossing_axi_early_ps %.1f\n", late, early; \
	        if (late < target || early < target) { printf "MISS crossing skew under the target of %s ps\n", target; exit 1 } }' \
	    | tee $(1)/reports/crossing_report.txt
endef

crossing-report: $(BUILD)/final.odb
	$(call crossing_report,$(BUILD),$(SDC_FILE),$(CROSSING_TARGET))

# ------------------------------------------------------------------------------
# View checks
# ------------------------------------------------------------------------------

VIEW_CHECKS     = $(BUILD)/view_checks
VIEW_SELFTEST   = $(VIEW_CHECKS)/selftest
VIEW_SLACK_PCT  = 2

check_view_lef_command = python3 scripts/check_views.py --design $(DESIGN_NAME) lef --layout $(BUILD)/final.def \
    --config flow/config.mk --site-lef $(SC_LEF)

check_view_liberty_command = python3 scripts/check_views.py --design $(DESIGN_NAME) liberty --lef $(VIEW_LEF)

check_view_slacks_command = python3 scripts/check_views.py --design $(DESIGN_NAME) slacks --layout "$(LAYOUT) -exit" \
    --script scripts/port_slacks.tcl --limit-pct $(VIEW_SLACK_PCT)

check-view-lef:
	$(check_view_lef_command) --lef $(VIEW_LEF) --out $(VIEW_CHECKS)/lef.txt

check-view-liberty:
	$(check_view_liberty_command) --liberty $(foreach corner,$(CORNERS),$(corner)=$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib) \
	    --out $(VIEW_CHECKS)/liberty.txt

check-view-slacks:
	$(check_view_slacks_command) --corners $(CORNERS) \
	    --liberty $(foreach corner,$(CORNERS),$(corner)=$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib) \
	    --work $(VIEW_CHECKS)/slacks --out $(VIEW_CHECKS)/port_slacks.txt

# Every check runs, and the target fails if any of them missed.
check-views:
	@rm -f $(VIEW_CHECKS)/lef.txt $(VIEW_CHECKS)/liberty.txt $(VIEW_CHECKS)/port_slacks.txt
	@status=0; \
	$(MAKE) -k check-view-lef check-view-liberty check-view-slacks || status=1; \
	grep -H "^FIGURE\|^MISS\|^RESULT" $(VIEW_CHECKS)/lef.txt $(VIEW_CHECKS)/liberty.txt $(VIEW_CHECKS)/port_slacks.txt \
	    || status=1; \
	exit $$status

# view_miss NAME, COMMAND, FIGURE[, LINE]: the check must fail on a miss of
# FIGURE, and report LINE where the built view already misses FIGURE.
define view_miss
	@echo "selftest: $(1)"
	@if $(2) --out $(VIEW_SELFTEST)/$(1).txt > $(VIEW_SELFTEST)/$(1).log 2>&1; then \
	    echo "selftest: $(1) passed its bad input"; exit 1; fi
	@grep "^MISS $(3)" $(VIEW_SELFTEST)/$(1).txt && grep "^$(or $(strip $(4)),MISS $(3))" $(VIEW_SELFTEST)/$(1).txt > /dev/null || \
	    { echo "selftest: $(1) failed for another reason"; tail -5 $(VIEW_SELFTEST)/$(1).txt; exit 1; }
endef

# differs BAD, GOOD: a bad input must differ from the view it was made from.
define differs
	@if cmp -s $(1) $(2); then echo "selftest: $(1) is no different from $(2)"; exit 1; fi
endef

# Bad inputs: a pin moved 20 um off the east edge, a narrower outline, a LEF
# that is missing, the hold arc of sym_valid deleted, a Liberty cut short, and
# the fast model timed as the slow one.
check-views-selftest:
	@rm -rf $(VIEW_SELFTEST)
	@mkdir -p $(VIEW_SELFTEST)
	awk '/^ *PIN est_lock$$/ { pin = 1 } pin && $$1 == "RECT" { $$2 -= 20; $$4 -= 20 } /^ *END est_lock$$/ { pin = 0 } 1' \
	    $(VIEW_LEF) > $(VIEW_SELFTEST)/pin_moved.lef
	sed -E 's/^( *SIZE )[0-9.]+/\1150.38/' $(VIEW_LEF) > $(VIEW_SELFTEST)/narrow.lef
	perl -0pe 's/(pin\("sym_valid"\) \{.*?)\n *timing\(\) \{\n *related_pin : "core_clk";\n *timing_type : hold_rising;.*?\n {6}\}/$$1/s' \
	    $(VIEWS_DIR)/$(DESIGN_NAME)_SS.lib > $(VIEW_SELFTEST)/no_hold_arc.lib
	head -c 300000 $(VIEWS_DIR)/$(DESIGN_NAME)_SS.lib > $(VIEW_SELFTEST)/cut_short.lib
	$(call differs,$(VIEW_SELFTEST)/pin_moved.lef,$(VIEW_LEF))
	$(call differs,$(VIEW_SELFTEST)/narrow.lef,$(VIEW_LEF))
	$(call differs,$(VIEW_SELFTEST)/no_hold_arc.lib,$(VIEWS_DIR)/$(DESIGN_NAME)_SS.lib)
	$(call view_miss,lef_pin_moved,$(check_view_lef_command) --lef $(VIEW_SELFTEST)/pin_moved.lef,lef_pins_off_plan,\
	    PIN est_lock lies 20.000 um inside the east edge)
	$(call view_miss,lef_narrow,$(check_view_lef_command) --lef $(VIEW_SELFTEST)/narrow.lef,lef_width_um)
	$(call view_miss,lef_missing,$(check_view_lef_command) --lef $(VIEW_SELFTEST)/missing.lef,the check did not run)
	$(call view_miss,liberty_no_hold_arc,$(check_view_liberty_command) \
	    --liberty SS=$(VIEW_SELFTEST)/no_hold_arc.lib FF=$(VIEWS_DIR)/$(DESIGN_NAME)_FF.lib,liberty_SS_faults,\
	    ARC SS sym_valid has no hold arc against core_clk)
	$(call view_miss,liberty_cut_short,$(check_view_liberty_command) --liberty SS=$(VIEW_SELFTEST)/cut_short.lib,the check did not run)
	$(call view_miss,slacks_wrong_corner,$(check_view_slacks_command) --corners SS \
	    --liberty SS=$(VIEWS_DIR)/$(DESIGN_NAME)_FF.lib --work $(VIEW_SELFTEST)/slacks,port_slack_SS_worst_pct)
	@echo "selftest: every view check failed on its bad input"
