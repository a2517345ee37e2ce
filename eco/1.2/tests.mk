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

# ------------------------------------------------------------------------------
# Mutants of the weak-pass logic
# ------------------------------------------------------------------------------

# The sign-off's mutant draw need not fall in the new logic, so three mutants
# of it are run here, each of which the 1.2 runs must catch: no clear at the
# locked acquisition, no clear at a good pass, and a lock that is never lost.
ECO12_MUTANTS_DIR  = $(ECO12_BUILD)/weak_pass_mutants
ECO12_MUTANTS      = eco/1.2/weak_pass_mutants.txt

.PHONY: eco12-weak-pass-mutants
eco12-weak-pass-mutants: $(ECO12_SRC)/patched
	rm -rf $(ECO12_MUTANTS_DIR)
	@status=0; \
	while IFS='@' read -r name before after; do \
	    case "$$name" in ''|'#'*) continue;; esac; \
	    copy=$(ECO12_MUTANTS_DIR)/$$name; \
	    mkdir -p $$copy/scripts $$copy/tests/cases; \
	    cp -r $(addprefix $(ECO12_SRC)/,rtl tb) $$copy/; \
	    cp scripts/run_bench.sh $$copy/scripts/; \
	    cp -r $(ECO12_CASES) $$copy/tests/cases/; \
	    BEFORE="$$before" AFTER="$$after" python3 -c 'import os, sys; path = sys.argv[1]; text = open(path).read(); \
	        count = text.count(os.environ["BEFORE"]); open(path, "w").write(text.replace(os.environ["BEFORE"], os.environ["AFTER"])); \
	        sys.exit(count != 1)' $$copy/rtl/foe_refine.sv || { echo "mutant $$name: the line is not in the RTL once"; status=1; continue; }; \
	    BUILD=$(abspath $(ECO12_MUTANTS_DIR))/$$name/bench JOBS=$(ECO12_OLD_JOBS) $$copy/scripts/run_bench.sh \
	        $(ECO12_OLD_RUNS) > $$copy/runs.txt 2>&1; \
	    if grep -q "build failed" $$copy/runs.txt; then echo "mutant $$name: the testbench was not built"; status=1; \
	    elif grep -q "FAIL" $$copy/runs.txt; then echo "mutant $$name: caught by $$(grep FAIL $$copy/runs.txt | awk '{print $$1}' | tr '\n' ' ')"; \
	    else echo "mutant $$name: SURVIVED"; status=1; fi; \
	done < $(ECO12_MUTANTS); \
	exit $$status
