# ==============================================================================
# checks.mk
# Own checks and the full sign-off run
# ==============================================================================

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

CHECKS_DIR        = build/checks
SELFTEST_DIR      = $(CHECKS_DIR)/selftest
SIMULATE          = tools/simulate.sh
OPENROAD_CMD     ?= openroad -no_init -no_splash -exit
CHECK_THREADS     = 3

FINAL_NETLIST     = $(BUILD)/final.v
FINAL_DEF         = $(BUILD)/final.def
PLACED_DEF        = $(BUILD)/detail_place.def
SCAN_ORDER        = $(BUILD)/scan_chains.txt

ALL_LEF           = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
TT_LIB_FILES      = $(subst _SS_,_TT_,$(LIB_FILES))
SRAM_MODELS       = $(SRAM_MACROS:%=tb/models/%.sv)
BENCH_FILE       ?= tb/falcon_foe_tb.sv
VT_SUFFIXES       = $(patsubst %VT,%,$(ASAP7_USE_VT))
CELL_MODELS       = $(VT_SUFFIXES:%=$(CHECKS_DIR)/cells/cells_%.v)
KIT_CELL_MODELS   = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)

# Options of the whole sign-off run, such as -j 8 --record
SIGNOFF_OPTIONS  ?=

# core clock period of the gate-level runs, where it is not the bench's own
BENCH_PERIOD_NS  ?=
PERIOD_OPTION     = $(if $(BENCH_PERIOD_NS),--period-ns $(BENCH_PERIOD_NS))

# --wire loads the extracted wire into the power check's timer (2.1 on)
POWER_RATIO_OPTIONS ?=

OWN_CHECKS        = vt_share gated_flops power_ratios idle_operands xprop scan_shift

.PHONY: signoff checks checks-selftest power-split $(OWN_CHECKS:%=check-%)

# ------------------------------------------------------------------------------
# Cell models for gate-level simulation
# ------------------------------------------------------------------------------

# The kit ships behavioural models for RVT only, so each Vt gets a renamed copy.
$(CHECKS_DIR)/cells/cells_%.v: $(KIT_CELL_MODELS)
	@mkdir -p $(@D)
	cat $^ | sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------

# Each check reads what the flow has built and fails on a missing file.
vt_share_command = python3 scripts/vt_share.py --lef $(ALL_LEF)

gated_flops_command = python3 scripts/gated_flops.py --lef $(ALL_LEF)

xprop_command = python3 scripts/xprop.py --simulate $(SIMULATE) --cells $(CELL_MODELS) \
    --models $(SRAM_MODELS) --bench scripts/xprop_tb.sv --threads $(CHECK_THREADS) $(PERIOD_OPTION)

scan_shift_command = python3 scripts/scan_shift.py --simulate $(SIMULATE) --lef $(ALL_LEF) \
    --cells $(CELL_MODELS) --models $(SRAM_MODELS) --bench scripts/scan_shift_tb.sv \
    --count $(SCAN_CHAINS) --threads $(CHECK_THREADS)

power_ratios_command = python3 scripts/power_ratios.py --simulate $(SIMULATE) --openroad "$(OPENROAD_CMD)" \
    --cells $(CELL_MODELS) --models $(SRAM_MODELS) --bench $(BENCH_FILE) \
    --window-module scripts/power_window.sv --report-tcl scripts/power_report.tcl \
    --lef $(ALL_LEF) --liberty $(TT_LIB_FILES) --sdc $(SDC_FILE) --rcx-rules $(RCX_RULES) \
    --layer-rc $(PLATFORM_DIR)/setRC.tcl --placed $(PLACED_DEF) --threads $(CHECK_THREADS) $(PERIOD_OPTION) \
    $(POWER_RATIO_OPTIONS)

idle_operands_command = python3 scripts/idle_operands.py --simulate $(SIMULATE) --cells $(CELL_MODELS) \
    --models $(SRAM_MODELS) --bench $(BENCH_FILE) --lef $(ALL_LEF) --threads $(CHECK_THREADS) $(PERIOD_OPTION)

check-vt_share:
	$(vt_share_command) --design $(FINAL_DEF) --out $(CHECKS_DIR)/vt_share.txt

check-gated_flops:
	$(gated_flops_command) --netlist $(FINAL_NETLIST) --out $(CHECKS_DIR)/gated_flops.txt

check-xprop: $(CELL_MODELS)
	$(xprop_command) --netlist $(FINAL_NETLIST) --log $(CHECKS_DIR)/xprop.log --out $(CHECKS_DIR)/xprop.txt

check-scan_shift: $(CELL_MODELS)
	$(scan_shift_command) --netlist $(FINAL_NETLIST) --chains $(SCAN_ORDER) --work $(CHECKS_DIR)/scan \
	    --log $(CHECKS_DIR)/scan_shift.log --out $(CHECKS_DIR)/scan_shift.txt

check-power_ratios: $(CELL_MODELS)
	$(power_ratios_command) --netlist $(FINAL_NETLIST) --layout $(FINAL_DEF) --work $(CHECKS_DIR)/power \
	    --out $(CHECKS_DIR)/power_ratios.txt

check-idle_operands: $(CELL_MODELS)
	$(idle_operands_command) --netlist $(FINAL_NETLIST) --work $(CHECKS_DIR)/idle --out $(CHECKS_DIR)/idle_operands.txt

# The power check again, with the whole workload run as a fourth window, and
# per-instance reports with and without the extracted wire and the net
# capacitances of each window, split by unit and by group (an analysis, not a
# check: its tables go into the run records).
# A ratio above its limit still gives the split, and power_split.py stops on
# any other miss of the power check.
POWER_SPLIT_DIR     = $(CHECKS_DIR)/power_split
POWER_SPLIT_WINDOWS = tracking acquisition idle workload

power-split: $(CELL_MODELS)
	rm -rf $(POWER_SPLIT_DIR) $(CHECKS_DIR)/power_split.txt $(CHECKS_DIR)/power_split_ratios.txt
	$(power_ratios_command) --netlist $(FINAL_NETLIST) --layout $(FINAL_DEF) --work $(POWER_SPLIT_DIR) \
	    --instances $(POWER_SPLIT_DIR) --workload --out $(CHECKS_DIR)/power_split_ratios.txt || true
	python3 scripts/power_split.py --netlist $(FINAL_NETLIST) --layout $(FINAL_DEF) --lef $(ALL_LEF) \
	    --folder $(POWER_SPLIT_DIR) --windows $(POWER_SPLIT_WINDOWS) --ratios $(CHECKS_DIR)/power_split_ratios.txt \
	    --root-gates $(foreach gate,$(CTS_ROOT_GATES),'$(gate)') --supply $(SUPPLY_VOLTS) \
	    --out $(CHECKS_DIR)/power_split.txt

# Every check runs, and the target fails if any of them missed.
checks:
	@status=0; \
	$(MAKE) -k $(OWN_CHECKS:%=check-%) || status=1; \
	grep -H "^FIGURE\|^RESULT" $(OWN_CHECKS:%=$(CHECKS_DIR)/%.txt); \
	exit $$status

# ------------------------------------------------------------------------------
# Self-test on bad inputs
# ------------------------------------------------------------------------------

# expect_miss NAME, COMMAND, FIGURE: the check must fail on a miss of FIGURE.
define expect_miss
	@echo "selftest: $(1)"
	@if $(2) --out $(SELFTEST_DIR)/$(1).txt > $(SELFTEST_DIR)/$(1).log 2>&1; then \
	    echo "selftest: $(1) passed its bad input"; exit 1; fi
	@grep "^MISS $(3) " $(SELFTEST_DIR)/$(1).txt || \
	    { echo "selftest: $(1) failed for another reason"; tail -5 $(SELFTEST_DIR)/$(1).txt; exit 1; }
endef

# Ties the enable of every clock gate whose output is one of the nets in
# clocks, statement by statement.
tie_enable_awk = BEGIN { count = split(clocks, list); for (i = 1; i <= count; i++) gated[".GCLK(" list[i] ")"] = 1 } \
    { text = text $$0 "\n" } \
    /;[ \t]*$$/ { for (key in gated) if (index(text, key)) sub(/\.ENA\([^)]*\)/, ".ENA(1\047b1)", text); \
                  printf "%s", text; text = "" } \
    END { printf "%s", text }

# Bad inputs: every cell swapped to SLVT, every flop on the ungated root clock,
# resets cut off, the scan enable held low, the acquisition measured as idle,
# the operand register of the highest lane loaded in every clocked cycle,
# which that lane sees through the last coarse and zoom passes, and a supply
# strap on M5.
checks-selftest: $(CELL_MODELS)
	@rm -rf $(SELFTEST_DIR)
	@mkdir -p $(SELFTEST_DIR)
	sed -E '/^COMPONENTS/,/^END COMPONENTS/ s/_ASAP7_75t_L /_ASAP7_75t_SL /' $(FINAL_DEF) > $(SELFTEST_DIR)/all_slvt.def
	sed -E '/^ *(SDF|DFF)/,/;$$/ s/\.CLK\([^)]*\)/.CLK(core_clk)/' $(FINAL_NETLIST) > $(SELFTEST_DIR)/ungated.v
	sed -E "s/\((core_rst_n|axi_aresetn)\)/(1'b1)/" $(FINAL_NETLIST) > $(SELFTEST_DIR)/no_reset.v
	sed -E "s/\(scan_en\)/(1'b0)/" $(FINAL_NETLIST) > $(SELFTEST_DIR)/no_scan_enable.v
	lane=$$(grep -o 'g_lane\[[0-9]*\]\.u_lane\.operand\[' $(FINAL_NETLIST) | sed -E 's/[^0-9]//g' | sort -n | tail -1); \
	clocks=$$(grep "g_lane\[$$lane\]\.u_lane\.operand\[" $(FINAL_NETLIST) | sed -nE 's/.*\.CLK\(([^)]*)\).*/\1/p' | sort -u); \
	awk -v clocks="$$clocks" '$(tie_enable_awk)' $(FINAL_NETLIST) > $(SELFTEST_DIR)/idle_operand_enable.v; \
	echo "selftest: lane $$lane, operand clocks" $$clocks; \
	grep -q "ENA(1'b1)" $(SELFTEST_DIR)/idle_operand_enable.v
	$(call expect_miss,vt_share,$(vt_share_command) --design $(SELFTEST_DIR)/all_slvt.def,slvt_share_pct)
	$(call expect_miss,gated_flops,$(gated_flops_command) --netlist $(SELFTEST_DIR)/ungated.v,gated_flops_pct)
	$(call expect_miss,xprop,$(xprop_command) --netlist $(SELFTEST_DIR)/no_reset.v \
	    --log $(SELFTEST_DIR)/xprop_run.log,xprop_unknown_samples)
	$(call expect_miss,scan_shift,$(scan_shift_command) --netlist $(SELFTEST_DIR)/no_scan_enable.v \
	    --chains $(SCAN_ORDER) --work $(SELFTEST_DIR)/scan --log $(SELFTEST_DIR)/scan_run.log,scan_shift_mismatches)
	$(call expect_miss,power_ratios,$(power_ratios_command) --netlist $(FINAL_NETLIST) --layout $(FINAL_DEF) \
	    --window idle=workload:acq_start_ns:acq_end_ns --work $(SELFTEST_DIR)/power,idle_ratio_pct)
	$(call expect_miss,idle_operands,$(idle_operands_command) --netlist $(SELFTEST_DIR)/idle_operand_enable.v \
	    --work $(SELFTEST_DIR)/idle,idle_lane_toggles)
	awk '{ print } /^ *- VDD / { wire = 1; next } wire && /\+ ROUTED/ { print "      NEW M5 24 + SHAPE STRIPE ( 10000 2160 ) ( 10000 106380 )"; wire = 0 }' \
	    $(PLACED_DEF) > $(SELFTEST_DIR)/m5_strap.def
	@echo "selftest: floorplan"
	@if $(check_floorplan_command) --placed $(SELFTEST_DIR)/m5_strap.def > $(SELFTEST_DIR)/floorplan.log 2>&1; then \
	    echo "selftest: floorplan passed its bad input"; exit 1; fi
	@grep "^FAIL placed: 1 supply wires on M5 are longer than a landing pad" $(SELFTEST_DIR)/floorplan.log || \
	    { echo "selftest: floorplan failed for another reason"; tail -5 $(SELFTEST_DIR)/floorplan.log; exit 1; }
	@echo "selftest: every check failed on its bad input"

# ------------------------------------------------------------------------------
# Full sign-off
# ------------------------------------------------------------------------------

# Every stage is rebuilt from the sources, release 1.0 first, then the 1.1
# ECO on its database, the 1.2 ECO on that of 1.1, and the 1,250 MHz grade,
# its low-power release and the 2:1 outline of 3.0 from their own RTL. The
# sign-off command and the own checks run for all six, and the target fails
# if any of them did.
signoff:
	$(MAKE) clean
	rm -rf $(ECO_BUILD) $(ECO12_BUILD) $(GRADE_BUILD) $(LP_BUILD) $(WIDE_BUILD)
	$(MAKE) final gds views
	$(MAKE) eco eco-views
	$(MAKE) eco12 eco12-views
	$(MAKE) grade-final grade-views
	$(MAKE) lp-final lp-views
	$(MAKE) wide-final wide-views
	status=0; \
	signoff run $(SIGNOFF) $(SIGNOFF_OPTIONS) || status=1; \
	$(MAKE) checks || status=1; \
	$(MAKE) -k clock-report crossing-report check-floorplan check-views pictures drop-map || status=1; \
	signoff run $(ECO_SIGNOFF) $(SIGNOFF_OPTIONS) || status=1; \
	$(MAKE) -k eco-checks eco-clock-report eco-crossing-report eco-check-floorplan eco-check-views eco-pictures \
	    eco-drop-map || status=1; \
	signoff run $(ECO12_SIGNOFF) $(SIGNOFF_OPTIONS) || status=1; \
	$(MAKE) -k eco12-checks eco12-clock-report eco12-crossing-report eco12-check-floorplan eco12-check-views \
	    eco12-pictures eco12-drop-map eco12-old-rtl eco12-weak-pass-mutants || status=1; \
	signoff run $(GRADE_SIGNOFF) $(SIGNOFF_OPTIONS) || status=1; \
	$(MAKE) -k grade-checks grade-check-spares grade-clock-report grade-crossing-report grade-check-floorplan \
	    grade-check-views grade-pictures grade-drop-map || status=1; \
	signoff run $(LP_SIGNOFF) $(SIGNOFF_OPTIONS) || status=1; \
	$(MAKE) -k lp-checks lp-check-spares lp-clock-report lp-crossing-report lp-check-floorplan \
	    lp-check-views lp-lef-pins lp-pictures lp-drop-map || status=1; \
	signoff run $(WIDE_SIGNOFF) $(SIGNOFF_OPTIONS) || status=1; \
	$(MAKE) -k wide-checks wide-check-spares wide-clock-report wide-crossing-report wide-check-floorplan \
	    wide-outline-selftest wide-check-views wide-pictures wide-drop-map wide-equivalence-final wide-drc-cuts || status=1; \
	exit $$status
