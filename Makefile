# WAINSCOT-TRS build

SHELL := /bin/bash
.DEFAULT_GOAL := help

CONFIG := signoff/wainscot_trs.toml
SIGNOFF_OUT := build/signoff

# Tool-specific rules
include tools/synth.mk
include tools/pnr.mk
include tools/route.mk
include tools/sim.mk
include sim/sim.mk
include sim/power.mk

.PHONY: help signoff-function early check-layout power ci

help:
	@echo "make bench TEST=workload   one testbench run"
	@echo "make bench-all             every testbench run"
	@echo "make model-check           reference model on the hand-worked cases"
	@echo "make synth                 synthesis and cell count"
	@echo "make floorplan place grt   layout stages"
	@echo "make pictures              layout and congestion pictures"
	@echo "make check-layout          floorplan, scan and slack against signoff/pending"
	@echo "make equivalence           last netlist against the RTL (NETLIST=...)"
	@echo "make early                 constraints and taps on the placed design"
	@echo "make signoff-function      sign-off checks lock, design, bench and mutants"
	@echo "make ci                    what CI runs"

# Sign-off of the function alone
signoff-function:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/function

# Constraints on the placed design
early: $(PNR_DIR)/2_place.odb
	signoff run $(CONFIG) --early $(PNR_DIR)/2_place.def --out $(SIGNOFF_OUT)/early

# Floorplan, scan and slack misses must stand in signoff/pending
check-layout: $(PNR_DIR)/3_grt.odb
	-@$(MAKE) --no-print-directory check-floorplan
	python3 scripts/check_pending.py --floorplan $(PNR_DIR)/check_floorplan.log \
	  --slack place_setup $(PNR_DIR)/2_place.log --slack grt_setup $(PNR_DIR)/3_grt.log

# Every CI step runs, and the summary line counts them
CI_STEPS := model-check signoff-function synth floorplan place grt check-layout early equivalence
ci:
	@passed=0; failed=0; failures=""; \
	  for step in $(CI_STEPS); do \
	    echo "ci: $$step"; start=$$(date +%s); \
	    arguments=""; test $$step = equivalence && arguments="NETLIST=$(PNR_DIR)/3_grt.v"; \
	    if $(MAKE) --no-print-directory $$step $$arguments; then \
	      passed=$$((passed + 1)); verdict=passed; \
	    else failed=$$((failed + 1)); verdict=FAILED; failures="$$failures $$step"; fi; \
	    echo "ci: $$step $$verdict in $$(( $$(date +%s) - start )) s"; \
	  done; \
	  test -z "$$failures" || echo "ci: failed steps:$$failures"; \
	  echo "$$passed passed, $$failed failed"; \
	  test $$failed -eq 0
