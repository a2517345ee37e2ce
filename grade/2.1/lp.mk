# ==============================================================================
# lp.mk
# The low-power grade (release 2.1): sources and targets
# ==============================================================================

# Release 2.1 is the 1,250 MHz grade built afresh from RTL at lower power. Its
# sources are those of 2.0 with the patches of grade/2.1/patches applied after
# them, and its flow runs the 1.0 stages in a make of its own (GRADE=1250
# GRADE_RELEASE=2.1), in which grade/config.mk and then grade/2.1/config.mk
# replace settings. 2.0 and the 1.x builds never see them.
#
#   make lp-place              make lp-final             make lp-checks

LP_BUILD           = build/$(DESIGN_NAME)_1250_lp
LP_SRC             = $(LP_BUILD)/src
LP_STAMPS          = $(LP_BUILD)/stamps
LP_PATCHES         = $(GRADE_PATCHES) $(sort $(wildcard grade/2.1/patches/*.patch))
LP_SIGNOFF         = signoff/$(DESIGN_NAME)_1250_lp.toml

lp_inputs_sources  = $(ECO_COPIED_FILES) $(LP_PATCHES)

$(LP_STAMPS)/%.hash: $$(lp_inputs_$$*) FORCE
	@mkdir -p $(@D)
	@{ echo "$(lp_inputs_$*)"; cat $(lp_inputs_$*); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: lp $* inputs changed"; fi

# The 2.0 sources, then the patches of 2.1, on a fresh copy of the checkout's
$(LP_SRC)/patched: $(LP_STAMPS)/sources.hash
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r $(ECO_COPIED) $(LP_SRC)/
	for patch in $(LP_PATCHES); do patch -p1 -s -d $(LP_SRC) < $$patch || exit 1; done
	sed -i -E 's#"(rtl|tb|model|constraints)/#"$(LP_SRC)/\1/#' $(LP_SRC)/design.json
	find $(LP_SRC) -name '*.orig' -o -name '*.rej' | { ! grep .; }
	echo $(notdir $(LP_PATCHES)) > $@

.PHONY: lp-sources
lp-sources: $(LP_SRC)/patched

# Every other lp-TARGET is TARGET in the level's own make. Its floorplan takes
# the pins from the 1.0 floorplan, as 2.0 does.
lp-%: $(LP_SRC)/patched $(BUILD)/floorplan.def FORCE
	$(MAKE) --no-print-directory GRADE=1250 GRADE_RELEASE=2.1 $*

# ------------------------------------------------------------------------------
# Targets of the level's own
# ------------------------------------------------------------------------------

LP_CHECKS_DIR      = $(LP_BUILD)/checks
LP_VIEWS_COPY      = views/2.1
LP_LEF_REFERENCE   = views/2.0/$(DESIGN_NAME).lef

.PHONY: lp-lef-pins lp-views-commit

# The abstract must have the pins of 2.0, the M9 supply pins included.
lp-lef-pins:
	python3 scripts/compare_lef_pins.py --reference $(LP_LEF_REFERENCE) \
	    --lef $(LP_BUILD)/views/$(DESIGN_NAME).lef --out $(LP_CHECKS_DIR)/lef_pins.txt

# committed copies of the abstract and timing models
lp-views-commit:
	$(MAKE) --no-print-directory GRADE=1250 GRADE_RELEASE=2.1 views
	@mkdir -p $(LP_VIEWS_COPY)
	cp $(LP_BUILD)/views/$(DESIGN_NAME).lef $(LP_BUILD)/views/$(DESIGN_NAME)_SS.lib \
	    $(LP_BUILD)/views/$(DESIGN_NAME)_FF.lib $(LP_VIEWS_COPY)/
