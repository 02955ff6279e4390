# Simulation rules for Poppy, the team's simulator

POPPY ?= poppy
POPPY_THREADS ?= 2

.PHONY: bench-poppy

# One testbench run in Poppy, four-state, from the file list that sim/sim.mk writes
bench-poppy: bench-filelist
	@echo "bench-poppy: +test=$(TEST), log in $(SIM_BUILD)/poppy_$(TEST).log"
	@$(POPPY) sim -f $(SIM_BUILD)/bench.f --top wainscot_trs_tb --threads $(POPPY_THREADS) \
	  --build-threads $(POPPY_THREADS) +test=$(TEST) $(if $(SEED),+seed=$(SEED)) +period_ns=$(SIM_PERIOD_NS) \
	  > $(SIM_BUILD)/poppy_$(TEST).log 2>&1; status=$$?; \
	  grep -E '^(ERROR|FIGURE|BENCH)' $(SIM_BUILD)/poppy_$(TEST).log | head -n 30; \
	  test $$status -eq 0 && grep -q '^BENCH PASS' $(SIM_BUILD)/poppy_$(TEST).log
