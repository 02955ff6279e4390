# ECO 2 testbench rules

ECO2_CASE := eco/eco2
ECO2_BENCH := build/eco2_bench
ECO2_PATCHED := $(ECO2_BENCH)/patched
ECO2_NEGATIVE := $(ECO2_BENCH)/negative/src
ECO2_BENCH_PATCHES := $(ECO2_CASE)/model.patch $(ECO2_CASE)/tb.patch

# Runs that read FLAG_LINE while WINDOW is set. Each must fail on the RTL
# without ECO 2, because there bit 31 reads 0.
ECO2_NEGATIVE_RUNS := flag_line core_reset fabric_reset window workload half_width rounding

.PHONY: eco2-bench eco2-model-check eco2-bench-negative

# Every testbench run on the copy with all of ECO 2's patches, then the flag_line run
# The flag_line run stands beside design.json's list, which holds the most
# runs that sign-off allows, as the ECO's sign-off configuration has it.
eco2-bench:
	@$(MAKE) --no-print-directory eco-bench-all ECO_CASE=$(ECO2_CASE) ECO_DIR=$(ECO2_PATCHED)
	@$(MAKE) --no-print-directory -C $(ECO2_PATCHED)/src bench TEST=flag_line

# Reference model on the hand-worked cases of the same copy
eco2-model-check:
	@$(MAKE) --no-print-directory eco-src ECO_CASE=$(ECO2_CASE) ECO_DIR=$(ECO2_PATCHED)
	@$(MAKE) --no-print-directory -C $(ECO2_PATCHED)/src model-check

# The patched model and testbench on main's RTL must fail, and on FLAG_LINE
eco2-bench-negative: $(ECO2_BENCH_PATCHES)
	@$(call eco_copy,$(ECO2_NEGATIVE),$(ECO2_BENCH_PATCHES))
	@diff -rq rtl $(ECO2_NEGATIVE)/rtl > /dev/null \
	  || { echo "$@: FAILED, the copy's RTL is not main's"; exit 1; }
	@$(MAKE) --no-print-directory -C $(ECO2_NEGATIVE) bench-build
	@failed=""; missed=""; \
	  for run in $(ECO2_NEGATIVE_RUNS); do \
	    log=$(ECO2_NEGATIVE)/build/tb/$$run.log; \
	    echo "$@: running $$run on the unpatched RTL"; \
	    if $(MAKE) --no-print-directory -C $(ECO2_NEGATIVE) bench TEST=$$run > $$log.make 2>&1; then \
	      echo "$@: $$run PASSED on the unpatched RTL"; missed="$$missed $$run"; \
	    elif grep -q '^BENCH FAIL' $$log && grep -q '^ERROR.*FLAG_LINE' $$log; then \
	      echo "$@: $$run failed: $$(grep -m 1 '^ERROR.*FLAG_LINE' $$log)"; failed="$$failed $$run"; \
	    else \
	      tail -n 5 $$log.make; echo "$@: $$run failed, but on no FLAG_LINE check"; missed="$$missed $$run"; \
	    fi; \
	  done; \
	  test -z "$$missed" || { echo "$@: FAILED, runs that did not fail on FLAG_LINE:$$missed"; exit 1; }; \
	  echo "$@: the patched testbench fails on the unpatched RTL in every run named:$$failed"
