# ==============================================================================
# tools.mk
# Tool commands for synthesis, layout and equivalence
# ==============================================================================

# gatesyn for synthesis, laypnr for the layout stages, eqcheck for equivalence.
SYNTHESIS   = gatesyn
LAYOUT      = laypnr
EQUIVALENCE = eqcheck

# run_synthesis: netlist, hints and report into SYNTH_DIR
define run_synthesis
	@mkdir -p $(SYNTH_DIR)
	$(SYNTHESIS) $(or $(SYNTH_SCRIPT),tools/synth.tcl) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-040|wns|tns" $(SYNTH_DIR)/synth.log
endef

# report_units: cells and area of each kept module
define report_units
	@awk '/^=== / { unit = $$2 } / cells$$/ && unit { printf "%-24s %8d cells %10.1f um2\n", unit, $$1, $$2; unit = "" }' \
	    $(SYNTH_DIR)/synth.log
endef

# run_layout STAGE: one flow script, its log beside the results. The script
# is flow/STAGE.tcl unless STAGE_SCRIPT_STAGE names another.
define run_layout
	@mkdir -p $(LOG_DIR)
	$(LAYOUT) -exit $(or $(STAGE_SCRIPT_$(1)),flow/$(1).tcl) > $(LOG_DIR)/$(1).log 2>&1 || { tail -30 $(LOG_DIR)/$(1).log; exit 1; }
	@tools/log_excerpt.sh $(LOG_DIR)/$(1).log
endef

# run_equivalence NETLIST: the netlist, scan outputs taken off, against the RTL
define run_equivalence
	tools/equivalence.sh $(1)
endef

# run_synthesis_in DIR, ENVIRONMENT: synthesis with the settings given as
# environment assignments, its netlist and log into DIR
define run_synthesis_in
	@mkdir -p $(1)
	$(2) SYNTH_DIR=$(1) $(SYNTHESIS) tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	@grep -E "FLOW-040|wns|tns" $(1)/synth.log
endef

# run_script SCRIPT, LOG, ENVIRONMENT: a flow script outside flow/, with the
# settings given as environment assignments
define run_script
	@mkdir -p $(dir $(2))
	$(3) $(LAYOUT) -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
	@tools/log_excerpt.sh $(2)
endef
