# ==============================================================================
# wide.mk
# Release 3.0, the 2:1 outline: sources and targets
# ==============================================================================

# Release 3.0 is the design of 2.1 laid out afresh in a 2:1 outline. Its
# sources are those of 2.1 with the patches of grade/3.0/patches applied after
# them, and its flow runs the 1.0 stages in a make of its own (GRADE=1250
# GRADE_RELEASE=3.0), which reads the settings of 2.1 and then those of
# grade/3.0/config.mk.
#
#   make wide-place            make wide-final           make wide-checks

WIDE_BUILD         = build/$(DESIGN_NAME)_1250_wide
WIDE_SRC           = $(WIDE_BUILD)/src
WIDE_STAMPS        = $(WIDE_BUILD)/stamps
WIDE_PATCHES       = $(LP_PATCHES) $(sort $(wildcard grade/3.0/patches/*.patch))
WIDE_SIGNOFF       = signoff/$(DESIGN_NAME)_1250_wide.toml

wide_inputs_sources = $(ECO_COPIED_FILES) $(WIDE_PATCHES)

$(WIDE_STAMPS)/%.hash: $$(wide_inputs_$$*) FORCE
	@mkdir -p $(@D)
	@{ echo "$(wide_inputs_$*)"; cat $(wide_inputs_$*); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: wide $* inputs changed"; fi

# The 2.1 sources, then the patches of 3.0, on a fresh copy of the checkout's
$(WIDE_SRC)/patched: $(WIDE_STAMPS)/sources.hash
	rm -rf $(WIDE_SRC)
	mkdir -p $(WIDE_SRC)
	cp -r $(ECO_COPIED) $(WIDE_SRC)/
	for patch in $(WIDE_PATCHES); do patch -p1 -s -d $(WIDE_SRC) < $$patch || exit 1; done
	sed -i -E 's#"(rtl|tb|model|constraints)/#"$(WIDE_SRC)/\1/#' $(WIDE_SRC)/design.json
	find $(WIDE_SRC) -name '*.orig' -o -name '*.rej' | { ! grep .; }
	echo $(notdir $(WIDE_PATCHES)) > $@

.PHONY: wide-sources
wide-sources: $(WIDE_SRC)/patched

# Every other wide-TARGET is TARGET in the level's own make. Its floorplan
# takes the pins of 2.x from the 1.0 floorplan and moves them.
wide-%: $(WIDE_SRC)/patched $(BUILD)/floorplan.def FORCE
	$(MAKE) --no-print-directory GRADE=1250 GRADE_RELEASE=3.0 $*

# ------------------------------------------------------------------------------
# Targets of the level's own
# ------------------------------------------------------------------------------

WIDE_CHECKS_DIR    = $(WIDE_BUILD)/checks
WIDE_VIEWS_COPY    = views/3.0

.PHONY: wide-same-sources wide-views-commit

# While grade/3.0/patches holds none, the level's sources are those of 2.1,
# file for file, so the bench of 2.1 stands for them.
wide-same-sources: $(WIDE_SRC)/patched $(LP_SRC)/patched
	test -z "$(wildcard grade/3.0/patches/*.patch)"
	diff -r --exclude=design.json --exclude=patched $(LP_SRC) $(WIDE_SRC)
	sed 's#$(WIDE_SRC)/#$(LP_SRC)/#' $(WIDE_SRC)/design.json | cmp - $(LP_SRC)/design.json
	@echo "sources: $(WIDE_SRC) equals $(LP_SRC)"

# committed copies of the abstract and timing models
wide-views-commit:
	$(MAKE) --no-print-directory GRADE=1250 GRADE_RELEASE=3.0 views
	@mkdir -p $(WIDE_VIEWS_COPY)
	cp $(WIDE_BUILD)/views/$(DESIGN_NAME).lef $(WIDE_BUILD)/views/$(DESIGN_NAME)_SS.lib \
	    $(WIDE_BUILD)/views/$(DESIGN_NAME)_FF.lib $(WIDE_VIEWS_COPY)/
