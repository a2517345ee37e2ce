# ==============================================================================
# grade.mk
# The 1,250 MHz grade (release 2.0): sources, and its targets in a make of its own
# ==============================================================================

# The grade is a new implementation from RTL. Its sources are those of 1.2
# (the 1.0 sources with the 1.1 and 1.2 patches) with the grade's own patches
# applied after them. Its flow runs the 1.0 stages in a make of its own,
# GRADE=1250, in which grade/config.mk sets the grade's build folder,
# constraints and flow settings; the 1.x builds never see them.
#
#   make grade-place           make grade-final          make grade-checks
#
# runs the 1.0 target of that name (place, final, checks, ...) for the grade.
# The whole sign-off of every release is make signoff.

GRADE_BUILD        = build/$(DESIGN_NAME)_1250
GRADE_SRC          = $(GRADE_BUILD)/src
GRADE_STAMPS       = $(GRADE_BUILD)/stamps
GRADE_PATCHES      = $(ECO12_PATCHES) $(sort $(wildcard grade/patches/*.patch))
GRADE_SIGNOFF      = signoff/$(DESIGN_NAME)_1250.toml

grade_inputs_sources = $(ECO_COPIED_FILES) $(GRADE_PATCHES)

$(GRADE_STAMPS)/%.hash: $$(grade_inputs_$$*) FORCE
	@mkdir -p $(@D)
	@{ echo "$(grade_inputs_$*)"; cat $(grade_inputs_$*); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: grade $* inputs changed"; fi

# The 1.1 and 1.2 patches, then the grade's, on a fresh copy of the checkout's
# sources. The copy's design file names the copy's RTL, testbench and model,
# the 1.2 cases and the grade's constraints and clocks.
$(GRADE_SRC)/patched: $(GRADE_STAMPS)/sources.hash
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r $(ECO_COPIED) $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do patch -p1 -s -d $(GRADE_SRC) < $$patch || exit 1; done
	sed -i -E 's#"(rtl|tb|model|constraints)/#"$(GRADE_SRC)/\1/#' $(GRADE_SRC)/design.json
	find $(GRADE_SRC) -name '*.orig' -o -name '*.rej' | { ! grep .; }
	echo $(notdir $(GRADE_PATCHES)) > $@

.PHONY: grade-sources
grade-sources: $(GRADE_SRC)/patched

# Every other grade-TARGET is TARGET in the grade's own make. The grade's
# floorplan takes its pins from the 1.0 floorplan.
grade-%: $(GRADE_SRC)/patched $(BUILD)/floorplan.def FORCE
	$(MAKE) --no-print-directory GRADE=1250 $*

# ------------------------------------------------------------------------------
# Targets of the grade's own
# ------------------------------------------------------------------------------

GRADE_CHECKS_DIR   = $(GRADE_BUILD)/checks
GRADE_VIEWS_COPY   = views/2.0

# Spare cells: every group in place, inputs tied, none used yet
.PHONY: grade-check-spares grade-check-spares-selftest grade-views-commit
grade-check-spares:
	@mkdir -p $(GRADE_CHECKS_DIR)
	$(spares_command) --design $(GRADE_BUILD)/final.def --out $(GRADE_CHECKS_DIR)/spares.txt

# Bad input: the final layout with a spare group's tie cell taken out
grade-check-spares-selftest:
	@rm -rf $(GRADE_CHECKS_DIR)/spares_selftest
	@mkdir -p $(GRADE_CHECKS_DIR)/spares_selftest
	$(spares_command) --design $(GRADE_BUILD)/final.def --bad no_tie --write $(GRADE_CHECKS_DIR)/spares_selftest/no_tie.def
	@if $(spares_command) --design $(GRADE_CHECKS_DIR)/spares_selftest/no_tie.def \
	    --out $(GRADE_CHECKS_DIR)/spares_selftest/no_tie.txt > $(GRADE_CHECKS_DIR)/spares_selftest/no_tie.log 2>&1; then \
	    echo "selftest: spares passed a group without its tie cell"; exit 1; fi
	@grep -m1 "^MISS spare_ties group .* has no tie cell" $(GRADE_CHECKS_DIR)/spares_selftest/no_tie.txt || \
	    { echo "selftest: spares failed for another reason"; tail -5 $(GRADE_CHECKS_DIR)/spares_selftest/no_tie.txt; exit 1; }
	@echo "selftest: the spare check failed on a group without its tie cell"

# Bad input: the 1.0 floorplan with its die 1.08 um wider, as the frozen outline
.PHONY: grade-check-floorplan-selftest
grade-check-floorplan-selftest:
	@mkdir -p $(GRADE_CHECKS_DIR)/floorplan_selftest
	awk '/^DIEAREA / { $$7 += 1080 } 1' $(BUILD)/floorplan.def > $(GRADE_CHECKS_DIR)/floorplan_selftest/wide_die.def
	$(call differs,$(GRADE_CHECKS_DIR)/floorplan_selftest/wide_die.def,$(BUILD)/floorplan.def)
	@if python3 scripts/check_floorplan.py --config flow/config.mk --lef $(ALL_LEF) \
	    --floorplan $(GRADE_BUILD)/floorplan.def --chains $(GRADE_BUILD)/scan_chains.txt \
	    --placed $(GRADE_BUILD)/detail_place.def --frozen-outline $(GRADE_CHECKS_DIR)/floorplan_selftest/wide_die.def \
	    > $(GRADE_CHECKS_DIR)/floorplan_selftest/check.log 2>&1; then \
	    echo "selftest: the floorplan check passed a wider frozen die"; exit 1; fi
	@grep "^FAIL floorplan: core .* or die differs from the frozen core" $(GRADE_CHECKS_DIR)/floorplan_selftest/check.log || \
	    { echo "selftest: the floorplan check failed for another reason"; tail -5 $(GRADE_CHECKS_DIR)/floorplan_selftest/check.log; exit 1; }
	@echo "selftest: the floorplan check failed on a frozen die that differs"

# The grade's abstract must have the pins of 1.2, the M9 supply pins included.
GRADE_LEF_REFERENCE = views/1.2/$(DESIGN_NAME).lef
lef_pins_command    = python3 scripts/compare_lef_pins.py --reference $(GRADE_LEF_REFERENCE)

.PHONY: grade-lef-pins grade-lef-pins-selftest
grade-lef-pins:
	$(lef_pins_command) --lef $(GRADE_BUILD)/views/$(DESIGN_NAME).lef --out $(GRADE_CHECKS_DIR)/lef_pins.txt

# Bad input: the grade's LEF with one M9 supply shape 2.7 um further east
grade-lef-pins-selftest:
	@mkdir -p $(GRADE_CHECKS_DIR)/lef_selftest
	awk '/^  PIN VDD$$/ { pin = 1 } pin && /LAYER M9/ { layer = 1 } \
	    pin && layer && $$1 == "RECT" && !done { $$2 += 2.7; $$4 += 2.7; done = 1 } /^  END VDD$$/ { pin = 0 } 1' \
	    $(GRADE_BUILD)/views/$(DESIGN_NAME).lef > $(GRADE_CHECKS_DIR)/lef_selftest/moved_strap.lef
	$(call differs,$(GRADE_CHECKS_DIR)/lef_selftest/moved_strap.lef,$(GRADE_BUILD)/views/$(DESIGN_NAME).lef)
	@if $(lef_pins_command) --lef $(GRADE_CHECKS_DIR)/lef_selftest/moved_strap.lef \
	    --out $(GRADE_CHECKS_DIR)/lef_selftest/lef_pins.txt > $(GRADE_CHECKS_DIR)/lef_selftest/lef_pins.log 2>&1; then \
	    echo "selftest: the pin comparison passed a moved supply strap"; exit 1; fi
	@grep "^MISS lef_pins VDD has" $(GRADE_CHECKS_DIR)/lef_selftest/lef_pins.txt || \
	    { echo "selftest: the pin comparison failed for another reason"; tail -5 $(GRADE_CHECKS_DIR)/lef_selftest/lef_pins.txt; exit 1; }
	@echo "selftest: the pin comparison failed on a moved supply strap"

# committed copies of the grade's abstract and timing models
grade-views-commit:
	$(MAKE) --no-print-directory GRADE=1250 views
	@mkdir -p $(GRADE_VIEWS_COPY)
	cp $(GRADE_BUILD)/views/$(DESIGN_NAME).lef $(GRADE_BUILD)/views/$(DESIGN_NAME)_SS.lib \
	    $(GRADE_BUILD)/views/$(DESIGN_NAME)_FF.lib $(GRADE_VIEWS_COPY)/
