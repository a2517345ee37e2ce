# ==============================================================================
# tests.mk
# Release 1.2 runs against the 1.1 RTL
# ==============================================================================

# lock_loss and setting_writes hold the weak-pass rule of 1.2. The 1.1 RTL
# ends the lock at the first weak pass, so both runs must fail on it. The
# copy takes every patch except the RTL patch of 1.2, and the 1.2 cases.

ECO12_OLD_RTL      = $(ECO12_BUILD)/old_rtl
ECO12_OLD_PATCHES  = $(filter-out eco/1.2/patches/01_weak_pass.patch,$(ECO12_PATCHES))
ECO12_OLD_RUNS     = lock_loss setting_writes
ECO12_OLD_JOBS     = 4

# A run counts as failed only with its case loaded and BENCH FAIL at the end.
.PHONY: eco12-old-rtl
eco12-old-rtl:
	rm -rf $(ECO12_OLD_RTL)
	mkdir -p $(ECO12_OLD_RTL)/scripts $(ECO12_OLD_RTL)/tests/cases
	cp -r $(ECO_COPIED) $(ECO12_OLD_RTL)/
	for patch in $(ECO12_OLD_PATCHES); do patch -p1 -s -d $(ECO12_OLD_RTL) < $$patch || exit 1; done
	find $(ECO12_OLD_RTL) -name '*.orig' -o -name '*.rej' | { ! grep .; }
	cp scripts/run_bench.sh $(ECO12_OLD_RTL)/scripts/
	cp -r $(ECO12_CASES) $(ECO12_OLD_RTL)/tests/cases/
	-BUILD=$(abspath $(ECO12_OLD_RTL))/bench JOBS=$(ECO12_OLD_JOBS) $(ECO12_OLD_RTL)/scripts/run_bench.sh \
	    $(ECO12_OLD_RUNS) > $(ECO12_OLD_RTL)/runs.txt 2>&1
	@cat $(ECO12_OLD_RTL)/runs.txt
	@if grep -q "build failed" $(ECO12_OLD_RTL)/runs.txt; then echo "old rtl: the testbench was not built"; exit 1; fi
	@for run in $(ECO12_OLD_RUNS); do \
	    log=$(ECO12_OLD_RTL)/bench/$$run.log; \
	    if ! grep -q "^case tests/cases/1.2/$$run: [1-9]" $$log; then \
	        echo "old rtl: $$run did not load its 1.2 case"; exit 1; fi; \
	    if grep -q "^BENCH PASS" $$log || ! grep -q "^BENCH FAIL" $$log; then \
	        echo "old rtl: $$run did not fail on the 1.1 RTL"; exit 1; fi; \
	    echo "old rtl: $$run fails on the 1.1 RTL, first error: $$(grep -m1 '^ERROR' $$log)"; \
	done
	@echo "old rtl: both 1.2 runs fail on the 1.1 RTL, as they must"
