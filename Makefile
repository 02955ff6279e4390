# WAINSCOT-TRS build

SHELL := /bin/bash
.DEFAULT_GOAL := help

CONFIG := signoff/wainscot_trs.toml
SIGNOFF_OUT := build/signoff

# Tool-specific rules
include tools/synth.mk
include tools/pnr.mk
include tools/route.mk
include tools/reset_sim.mk
include tools/scan_sim.mk
include tools/views.mk
include tools/sim.mk
include sim/sim.mk
include sim/power.mk
include sim/window/window.mk
include sim/assertions/assertions.mk
include tools/power_sim.mk
include tools/mutant_proof.mk
include formal/formal.mk
include formal/window_ports.mk
include scripts/gds_xor.mk
include eco/eco.mk
include eco/plan.mk
include eco/eco2_bench.mk
include tools/eco.mk

.PHONY: readme-picture help signoff-function early check-layout check-routed check-feed-points check-pending-negative power ci \
  signoff own-checks

help:
	@echo "make bench TEST=workload   one testbench run"
	@echo "make bench-all             every testbench run"
	@echo "make model-check           reference model on the hand-worked cases"
	@echo "make synth                 synthesis and cell count"
	@echo "make floorplan place grt   layout stages"
	@echo "make pictures              layout and congestion pictures"
	@echo "make check-layout          floorplan, scan and slack against signoff/pending"
	@echo "make equivalence           last netlist against the RTL (NETLIST=...)"
	@echo "make gate-proof-units      each gated unit against the RTL frozen before its unit gate"
	@echo "make gate-proof-contexts   the resamplers and the estimator, gated, inside the frozen block"
	@echo "make gate-proof-negative   the proof must fail on a unit gate that closes too early"
	@echo "make gate-hold-proof       hold behind a closed unit gate, for the resamplers and the estimator"
	@echo "make gate-hold-proof-negative   the hold proof must fail on an enable that drops a term"
	@echo "make window-diff            the cross-scan resampler against its form before the window's low gate"
	@echo "make window-diff-negative   the comparison must fail on low groups that never shift"
	@echo "make window-port-proof      the cross-scan resampler's ports against its form before the window's low gate"
	@echo "make window-port-proof-negative   the proof must fail on low groups that never shift"
	@echo "make group-first-assert-negative   the group_first check must fire inside a line"
	@echo "make mutant-proofs         each surviving mutant against the RTL at the ports"
	@echo "make early                 constraints and taps on the placed design"
	@echo "make signoff-function      sign-off checks lock, design, bench, mutants and coverage"
	@echo "make cts route finish gds  clock trees, routing, fill and the GDS"
	@echo "make check-routed skew     routed design against signoff/pending, clock skew"
	@echo "make power                 power at full, half-width and idle load"
	@echo "make reset-sim             four-state reset simulation of the routed netlist"
	@echo "make scan-shift            scan shift simulation through every chain"
	@echo "make views                 hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC, and their checks"
	@echo "make view-check-timing-negative   the view timing check must fail on a wrong view"
	@echo "make signoff               the whole sign-off run and the own checks"
	@echo "make eco ECO_CASE=DIR      a functional ECO on the routed layout: patches, synthesis, edits, placement, routing, GDS"
	@echo "make eco-own-checks        the own checks on the layout of the ECO"
	@echo "make eco2-bench-negative   the ECO 2 testbench must fail on the RTL of release 1.3"
	@echo "make eco2 eco2-own-checks  ECO 2 on the spare cells of release 1.3, and the own checks on its layout"
	@echo "make eco2-frozen           ECO 2 against release 1.3: cells, pins and every layer above Metal3"
	@echo "make ci                    what CI runs"

# Sign-off of the function alone
signoff-function:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/function

# Constraints on the placed design
early: $(PNR_DIR)/2_place.odb
	signoff run $(CONFIG) --early $(PNR_DIR)/2_place.def --out $(SIGNOFF_OUT)/early

# Floorplan, scan and slack misses must stand in signoff/pending
check-layout: $(PNR_DIR)/3_grt.odb
	-@$(MAKE) --no-print-directory check-floorplan
	python3 scripts/check_pending.py --floorplan $(PNR_DIR)/check_floorplan.log \
	  --slack place_setup $(PNR_DIR)/2_place.log --slack grt_setup $(PNR_DIR)/3_grt.log \
	  --overflow grt_overflow $(PNR_DIR)/3_grt.log

# Router, antenna and wiring faults and negative slack after routing must stand in signoff/pending
check-routed: $(PNR_DIR)/final.odb
	@echo "check-routed: $(PNR_DIR)/final.def, log in $(PNR_DIR)/check_final.log"
	-@$(PNR_ENV) DEF_FILE=$(PNR_DIR)/final.def UTILIZATION_WINDOW=0.01 $(PNR_VIEWER) -threads $(PNR_THREADS) \
	  -exit -no_init $(PNR_FLOW)/check_floorplan.tcl > $(PNR_DIR)/check_final.log 2>&1
	@grep -E '^(FAIL|check):' $(PNR_DIR)/check_final.log || true
	python3 scripts/check_pending.py --floorplan $(PNR_DIR)/check_final.log \
	  --corners final $(PNR_DIR)/6_finish.log --route route $(PNR_DIR)/6_finish.log

# The committed feed points must be those of the routed layout's straps
check-feed-points: $(PNR_DIR)/final.odb scripts/feed_points.py
	@python3 scripts/feed_points.py $(PNR_DIR)/final.def --output $(PNR_DIR)/feed_points.toml
	@diff -q $(PNR_DIR)/feed_points.toml signoff/feed_points.toml \
	  && echo "check-feed-points: signoff/feed_points.toml matches the layout" \
	  || { echo "check-feed-points: FAILED, run scripts/feed_points.py $(PNR_DIR)/final.def --output signoff/feed_points.toml"; exit 1; }

# The committed spare-cell table must be that of the placed layout
check-spare-table: $(PNR_DIR)/2_place.odb scripts/spare_table.py
	@python3 scripts/spare_table.py $(PNR_DIR)/spare_cells.txt --output $(PNR_DIR)/spare_cells.rst
	@diff -q $(PNR_DIR)/spare_cells.rst doc/spare_cells.rst \
	  && echo "check-spare-table: doc/spare_cells.rst matches the layout" \
	  || { echo "check-spare-table: FAILED, run scripts/spare_table.py $(PNR_DIR)/spare_cells.txt --output doc/spare_cells.rst"; exit 1; }

# The pending check must fail on logs with faults that no row lists
check-pending-negative:
	@if python3 scripts/check_pending.py --pending tests/cases/pending/empty_pending \
	    --overflow grt_overflow tests/cases/pending/grt_bad.log \
	    --corners final tests/cases/pending/finish_bad.log --route route tests/cases/pending/finish_bad.log; then \
	  echo "check-pending-negative: FAILED, the unlisted faults passed"; exit 1; \
	else echo "check-pending-negative: the unlisted faults failed, as they must"; fi

# Every CI step runs, and the summary line counts them
CI_STEPS := model-check signoff-function gate-hold-proof gate-hold-proof-negative window-diff window-diff-negative \
  window-port-proof window-port-proof-negative group-first-assert group-first-assert-negative \
  synth gate-proof-units \
  gate-proof-negative floorplan place grt check-layout early \
  cts route finish check-routed check-feed-points check-spare-table check-pending-negative skew equivalence reset-sim reset-sim-negative \
  scan-shift scan-shift-negative \
  eco-synth eco-route eco-final eco-equivalence \
  eco2-signoff-function eco2-bench eco2-bench-negative eco2-synth eco2-route eco2-final eco2-plan-report eco2-plan-negative \
  eco2-frozen eco2-equivalence eco2-mask-layers eco2-mask-layers-negative
ci:
	@passed=0; failed=0; failures=""; \
	  for step in $(CI_STEPS); do \
	    echo "ci: $$step"; start=$$(date +%s); \
	    arguments=""; test $$step = equivalence && arguments="NETLIST=$(PNR_DIR)/final.v"; \
	    if $(MAKE) --no-print-directory $$step $$arguments; then \
	      passed=$$((passed + 1)); verdict=passed; \
	    else failed=$$((failed + 1)); verdict=FAILED; failures="$$failures $$step"; fi; \
	    echo "ci: $$step $$verdict in $$(( $$(date +%s) - start )) s"; \
	  done; \
	  test -z "$$failures" || echo "ci: failed steps:$$failures"; \
	  echo "$$passed passed, $$failed failed"; \
	  test $$failed -eq 0

# The whole sign-off run on the routed layout, then the project's own checks
# The run's verdict is its own. Each own check runs even after one fails,
# and the summary counts them.
OWN_CHECKS := check-layout check-routed check-feed-points check-spare-table skew power reset-sim scan-shift equivalence \
  gate-proof-units gate-hold-proof window-diff window-port-proof views view-annotation-negative
# The own checks of both layouts run beside the first whole run, since only
# one whole run may run at a time. Their logs are printed when they end.
signoff: $(PNR_DIR)/final.gds $(PNR_DIR)/final.odb
	@mkdir -p $(SIGNOFF_OUT)
	-@$(MAKE) --no-print-directory eco2; echo $$? > $(SIGNOFF_OUT)/eco2_build.status
	@echo "signoff: own checks of both layouts in $(SIGNOFF_OUT)/own.log and $(SIGNOFF_OUT)/eco2_own.log"
	-@{ $(MAKE) --no-print-directory own-checks > $(SIGNOFF_OUT)/own.log 2>&1; \
	    echo $$? > $(SIGNOFF_OUT)/own.status; } & \
	  { $(MAKE) --no-print-directory eco2-own-checks > $(SIGNOFF_OUT)/eco2_own.log 2>&1; \
	    echo $$? > $(SIGNOFF_OUT)/eco2_own.status; } & \
	  signoff run $(CONFIG) --out $(SIGNOFF_OUT)/full; echo $$? > $(SIGNOFF_OUT)/full.status; wait
	-signoff run $(ECO2_CONFIG) --out $(SIGNOFF_OUT)/eco2; echo $$? > $(SIGNOFF_OUT)/eco2.status
	@grep -E '^[a-z0-9-]+: (FAILED|PASS)|^(own-checks|eco-own-checks): ' $(SIGNOFF_OUT)/own.log $(SIGNOFF_OUT)/eco2_own.log
	@for run in eco2_build full own eco2_own eco2; do echo "signoff: $$run exit $$(cat $(SIGNOFF_OUT)/$$run.status)"; done
	@for run in eco2_build full own eco2_own eco2; do test "$$(cat $(SIGNOFF_OUT)/$$run.status)" = 0 || exit 1; done

# Small picture of the released layout for the README
# ImageMagick scales the full picture down and cuts it to 64 colours, which
# keeps the file well under 1 MB.
README_PICTURE := doc/images/layout_small.png
readme-picture: build/eco/eco2/pnr/routed.png
	convert $< -resize 1000x -colors 64 PNG8:$(README_PICTURE)
	@identify $(README_PICTURE); ls -l $(README_PICTURE)

# ECO 2, the metal-only ECO of release 1.4, on the layout of release 1.3
ECO2_CONFIG := signoff/wainscot_trs_eco2.toml
ECO2_STEPS := eco2 eco2-synth eco2-route eco2-final eco2-equivalence eco2-own-checks eco2-endpoints eco2-design \
  eco2-plan-report eco2-plan-negative eco2-mask-layers eco2-mask-layers-negative eco2-check-spare-table
.PHONY: $(ECO2_STEPS) eco2-signoff-function eco2-frozen
$(ECO2_STEPS):
	@$(MAKE) --no-print-directory $(@:eco2%=eco%) ECO_CASE=$(ECO2_CASE)

eco2-signoff-function: eco2-design
	signoff run $(ECO2_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/eco2_function

eco2-frozen: eco2-final
	signoff run $(ECO2_CONFIG) --only frozen --out $(SIGNOFF_OUT)/eco2_frozen

own-checks:
	@passed=0; failed=0; failures=""; \
	  for step in $(OWN_CHECKS); do \
	    arguments=""; test $$step = equivalence && arguments="NETLIST=$(PNR_DIR)/final.v"; \
	    if $(MAKE) --no-print-directory $$step $$arguments; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	  done; \
	  test -z "$$failures" || echo "own-checks: failed:$$failures"; \
	  echo "own-checks: $$passed passed, $$failed failed"; \
	  test $$failed -eq 0
