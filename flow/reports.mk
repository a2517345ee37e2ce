# ==============================================================================
# reports.mk
# Power and IR reports for the hand-off
# ==============================================================================

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

# Final layout to report on, and where the reports go
REPORTS_FROM      ?= $(BUILD)
REPORTS_DIR       ?= $(BUILD)/reports
REPORTS_WORK      ?= $(REPORTS_DIR)/work
REPORTS_THREADS    = 4
REPORT_LAYOUT      = final.odb final.def final.v

# Feed points of the supply nets, under [power] sources
REPORTS_CONFIG    ?= $(SIGNOFF)

# The sign-off workload, dumped from its first cycle. The window's end lies
# past the end of the test, so the dump runs to the test's last cycle.
WORKLOAD_TEST      = workload
WORKLOAD_SEED      = 1
WORKLOAD_END_NS    = 10000000

# Typical corner, with every SRAM taken as accessed each cycle
SUPPLY_VOLTS       = 0.70
SRAM_ACCESS_MW     = 2.5

# The platform's layer values stop at M7, and the solver needs a resistance on
# every grid layer. M8 and M9 take those of the extraction rules, in kohm/um.
GRID_LAYER_RC      = M8 8.4e-3 M9 8.9e-3

IR_DIR             = $(REPORTS_DIR)/ir
IR_LOG             = $(REPORTS_WORK)/ir.log

ir_session = IR_THREADS=$(REPORTS_THREADS) IR_LIBERTY='$(TT_LIB_FILES)' IR_DATABASE=$(REPORTS_WORK)/final.odb \
    IR_SDC=$(SDC_FILE) IR_RCX_RULES=$(RCX_RULES) IR_LAYER_RC=$(PLATFORM_DIR)/setRC.tcl \
    IR_GRID_LAYER_RC='$(GRID_LAYER_RC)' IR_SUPPLY_VOLTS=$(SUPPLY_VOLTS) IR_SRAM_POWER_MW=$(SRAM_ACCESS_MW) \
    IR_SCOPE=falcon_foe_tb/dut IR_ACTIVITY=$(REPORTS_WORK)/workload.vcd $(LAYOUT) -exit scripts/ir_report.tcl

.PHONY: reports reports-inputs reports-power reports-workload reports-ir reports-selftest drop-map drop-map-selftest

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# The layout is copied first, so that a rebuild under way cannot mix two runs.
copy_layout = for file in $(REPORT_LAYOUT); do \
    test -s $(1)/$$file || { echo "reports: no $(1)/$$file"; exit 1; }; cp $(1)/$$file $(2)/$$file; done

reports-inputs:
	@mkdir -p $(REPORTS_WORK)
	@$(call copy_layout,$(REPORTS_FROM),$(REPORTS_WORK))

# ------------------------------------------------------------------------------
# Power of each window
# ------------------------------------------------------------------------------

# The power check gives the windows. A ratio above its limit still gives a
# report, and hand_off_reports.py stops on any other miss.
reports-power: reports-inputs $(CELL_MODELS)
	rm -rf $(REPORTS_WORK)/power $(REPORTS_WORK)/power_ratios.txt
	$(power_ratios_command) --netlist $(REPORTS_WORK)/final.v --layout $(REPORTS_WORK)/final.def \
	    --work $(REPORTS_WORK)/power --out $(REPORTS_WORK)/power_ratios.txt > $(REPORTS_WORK)/power_ratios.log 2>&1 || \
	    grep -q "^RESULT fail" $(REPORTS_WORK)/power_ratios.txt

# ------------------------------------------------------------------------------
# Workload activity and IR drop
# ------------------------------------------------------------------------------

reports-workload: reports-inputs $(CELL_MODELS)
	rm -f $(REPORTS_WORK)/workload.vcd
	$(SIMULATE) --log $(REPORTS_WORK)/workload.log --threads 1 --top falcon_foe_tb --top power_window --gates \
	    --random-start $(WORKLOAD_SEED) -- $(CELL_MODELS) $(SRAM_MODELS) $(REPORTS_WORK)/final.v \
	    $(BENCH_FILE) scripts/power_window.sv +test=$(WORKLOAD_TEST) $(if $(BENCH_PERIOD_NS),+period_ns=$(BENCH_PERIOD_NS)) \
	    +window_dump=$(REPORTS_WORK)/workload.vcd +window_from_ns=0 +window_to_ns=$(WORKLOAD_END_NS) || \
	    { tail -20 $(REPORTS_WORK)/workload.log; exit 1; }
	@grep -qx "BENCH PASS" $(REPORTS_WORK)/workload.log || { tail -20 $(REPORTS_WORK)/workload.log; exit 1; }

# The dump is large and is removed once the session has read it.
reports-ir: reports-workload
	rm -rf $(IR_DIR)
	python3 scripts/ir_sources.py --config $(REPORTS_CONFIG) --out $(REPORTS_WORK)/sources.txt
	IR_SOURCES=$(REPORTS_WORK)/sources.txt IR_OUTPUT=$(IR_DIR) $(ir_session) > $(IR_LOG) 2>&1 || \
	    { grep -E "^Error|ERROR" $(IR_LOG); exit 1; }
	rm -f $(REPORTS_WORK)/workload.vcd

# ------------------------------------------------------------------------------
# Drop map
# ------------------------------------------------------------------------------

# The map draws the sign-off command's own analysis, whose figures bind, so it
# runs after the sign-off and fails on a run folder that judged another layout.
# That analysis takes M8 and M9 at 0.401 ohm/sq, not the 0.336 and 0.356
# ohm/sq of GRID_LAYER_RC, so its worst drop lies about 1 mV above the
# session's.
SIGNOFF_RESULTS   ?= build/signoff/$(DESIGN_NAME)

drop-map:
	rm -f $(REPORTS_DIR)/ir_drop.png
	@mkdir -p $(REPORTS_DIR)
	$(PYTHON_EXE) scripts/drop_map.py --signoff $(SIGNOFF_RESULTS) --layout $(BUILD)/final.def \
	    --image $(REPORTS_DIR)/ir_drop.png

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

reports: reports-power reports-ir
	python3 scripts/hand_off_reports.py --power-work $(REPORTS_WORK)/power --ratios $(REPORTS_WORK)/power_ratios.txt \
	    --workload-log $(REPORTS_WORK)/workload.log --ir-log $(IR_LOG) --voltage-dir $(IR_DIR) \
	    --config $(REPORTS_CONFIG) --supply $(SUPPLY_VOLTS) --seed $(WORKLOAD_SEED) \
	    --power-out $(REPORTS_DIR)/power_report.txt --ir-out $(REPORTS_DIR)/ir_report.txt \
	    --figures-out $(REPORTS_DIR)/figures.txt
	@cat $(REPORTS_DIR)/figures.txt

# ------------------------------------------------------------------------------
# Self-test on bad inputs
# ------------------------------------------------------------------------------

# Bad inputs: a build folder without a layout, a feed point off the die, and
# an IR log that lost its last solution. The last case reads the logs of an
# earlier make reports.
REPORTS_SELFTEST = $(REPORTS_WORK)/selftest

reports-selftest: drop-map-selftest reports-inputs
	@rm -rf $(REPORTS_SELFTEST)
	@mkdir -p $(REPORTS_SELFTEST)/empty
	@echo "selftest: missing layout"
	@if ($(call copy_layout,$(REPORTS_SELFTEST)/empty,$(REPORTS_SELFTEST))) > $(REPORTS_SELFTEST)/layout.log 2>&1; \
	    then echo "selftest: a missing layout passed"; exit 1; fi
	@grep "^reports: no .*final.odb" $(REPORTS_SELFTEST)/layout.log
	@echo "selftest: feed point off the die"
	@python3 scripts/ir_sources.py --config $(REPORTS_CONFIG) --out $(REPORTS_SELFTEST)/sources.txt > /dev/null
	@awk 'NR == 1 { $$3 = -50 } { print }' $(REPORTS_SELFTEST)/sources.txt > $(REPORTS_SELFTEST)/off_die.txt
	@if IR_SOURCES=$(REPORTS_SELFTEST)/off_die.txt IR_OUTPUT=$(REPORTS_SELFTEST)/ir $(ir_session) \
	    > $(REPORTS_SELFTEST)/off_die.log 2>&1; then echo "selftest: a feed point off the die passed"; exit 1; fi
	@grep "lies on no .* wire" $(REPORTS_SELFTEST)/off_die.log
	@echo "selftest: IR log without its last solution"
	@awk '/^solved /{ last = NR } { line[NR] = $$0 } END { for (i = 1; i < last; i++) print line[i] }' \
	    $(IR_LOG) > $(REPORTS_SELFTEST)/cut.log
	@if python3 scripts/hand_off_reports.py --power-work $(REPORTS_WORK)/power \
	    --ratios $(REPORTS_WORK)/power_ratios.txt --workload-log $(REPORTS_WORK)/workload.log \
	    --ir-log $(REPORTS_SELFTEST)/cut.log --voltage-dir $(IR_DIR) --config $(REPORTS_CONFIG) --supply $(SUPPLY_VOLTS) \
	    --seed $(WORKLOAD_SEED) --power-out $(REPORTS_SELFTEST)/power.txt --ir-out $(REPORTS_SELFTEST)/ir.txt \
	    --figures-out $(REPORTS_SELFTEST)/figures.txt 2> $(REPORTS_SELFTEST)/cut.err; then \
	    echo "selftest: an IR log without its last solution passed"; exit 1; fi
	@cat $(REPORTS_SELFTEST)/cut.err
	@echo "selftest: every bad input failed"

# The voltage file loses its last 1,000 pins at a line end, where every line
# left still parses. The other files are links into the sign-off's run folder.
MAP_SELFTEST = $(REPORTS_DIR)/map_selftest

drop-map-selftest:
	@rm -rf $(MAP_SELFTEST)
	@mkdir -p $(MAP_SELFTEST)/signoff/ir $(MAP_SELFTEST)/signoff/placement
	@echo "selftest: drop map with a cut voltage file"
	@ln -s $(abspath $(SIGNOFF_RESULTS))/report.json $(MAP_SELFTEST)/signoff/report.json
	@ln -s $(abspath $(SIGNOFF_RESULTS))/placement/survey.tsv $(MAP_SELFTEST)/signoff/placement/survey.tsv
	@ln -s $(abspath $(SIGNOFF_RESULTS))/ir/* $(MAP_SELFTEST)/signoff/ir/
	@rm $(MAP_SELFTEST)/signoff/ir/VDD.voltage.csv
	@head -n -1000 $(SIGNOFF_RESULTS)/ir/VDD.voltage.csv > $(MAP_SELFTEST)/signoff/ir/VDD.voltage.csv
	@if $(PYTHON_EXE) scripts/drop_map.py --signoff $(MAP_SELFTEST)/signoff --image $(MAP_SELFTEST)/cut.png \
	    2> $(MAP_SELFTEST)/cut.err; then echo "selftest: a cut voltage file passed"; exit 1; fi
	@grep "VDD.voltage.csv gives no voltage for 1000 of" $(MAP_SELFTEST)/cut.err || \
	    { echo "selftest: the drop map failed for another reason"; cat $(MAP_SELFTEST)/cut.err; exit 1; }
