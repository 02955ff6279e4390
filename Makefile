# WAINSCOT-TRS build

SHELL := /bin/bash
.DEFAULT_GOAL := help

CONFIG := signoff/wainscot_trs.toml
CONFIG_133 := signoff/wainscot_trs_133.toml
SIGNOFF_OUT := build/signoff
# Flags of both whole runs of make signoff; a release gives --release --record
SIGNOFF_FLAGS ?=

# Core clock period of the layout, in ns. Synthesis, the flow and the views
# read it through constraints/func.sdc, and each sign-off configuration gives
# its own grade's period to its functional mode. The layout is built at the
# 133 MHz grade's 7.5 ns and signed off at both grades. The stamp file changes
# only when the period does, so that synthesis and the layout rebuild on a
# new one.
CORE_PERIOD_NS ?= 7.5
export CORE_PERIOD_NS
PERIOD_STAMP := build/core_period_ns
$(shell mkdir -p build && { echo $(CORE_PERIOD_NS) | cmp -s - $(PERIOD_STAMP) || echo $(CORE_PERIOD_NS) > $(PERIOD_STAMP); })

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
include tools/eco.mk

.PHONY: readme-picture help signoff-function signoff-function-133 check-grade-design bench-flag-line bench-crossings bench-crossings-slow-core early check-layout check-routed check-feed-points check-pending-negative timing-classes-negative power ci \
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
	@echo "make signoff-function      sign-off checks lock, design, bench, mutants and coverage (125 MHz)"
	@echo "make signoff-function-133  sign-off checks lock, design and bench of the 133 MHz grade"
	@echo "make check-grade-design    design_133.json must be design.json at 7.5 ns"
	@echo "make bench-flag-line       the FLAG_LINE run, beside design.json's runs"
	@echo "make bench-crossings       fabric resets against the crossings, core at 9.0 ns"
	@echo "make bench-crossings-slow-core   the same with the core at 32 ns, slower than the fabric"
	@echo "make cts route finish gds  clock trees, routing, fill and the GDS"
	@echo "make check-routed skew     routed design against signoff/pending, clock skew"
	@echo "make timing-study          failing endpoints by path class at STUDY_PERIOD_NS (7.5) on STUDY_DB"
	@echo "make timing-classes-negative   the class table must fail on bad study lines"
	@echo "make power                 power at full, half-width and idle load, for both grades"
	@echo "make power-133 power-125   power of one grade, from testbench runs at its own period"
	@echo "make reset-sim             four-state reset simulation of the routed netlist"
	@echo "make scan-shift            scan shift simulation through every chain"
	@echo "make views                 hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC, and their checks"
	@echo "make view-check-timing-negative   the view timing check must fail on a wrong view"
	@echo "make signoff               both grades' whole sign-off runs and the own checks"
	@echo "make eco ECO_CASE=DIR      a functional ECO on the routed layout: patches, synthesis, edits, placement, routing, GDS"
	@echo "make eco-own-checks        the own checks on the layout of the ECO"
	@echo "make ci                    what CI runs"

# Sign-off of the function alone
signoff-function:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/function

# The 133 MHz grade's description and testbench runs at 7.5 ns; mutants and
# coverage do not depend on the period and run once, in the 125 MHz grade
signoff-function-133: check-grade-design
	signoff run $(CONFIG_133) --only lock,design,bench --out $(SIGNOFF_OUT)/function_133

# The 133 MHz grade's description is generated from design.json
check-grade-design:
	python3 scripts/grade_design.py design.json 7.5 --check design_133.json

# The FLAG_LINE run stands beside design.json's list, which holds the most
# runs that sign-off allows; both configurations run it as an extra bench
bench-flag-line:
	@$(MAKE) --no-print-directory bench TEST=flag_line

# The crossing runs stand beside it. Fabric resets meet the configuration
# transfer and the core reads at a core period of 9.0 ns, and at 32 ns, where
# the core is slower than the fabric and an answer stays in flight longest.
# The run at 32 ns opens with the rounding cases and is also one of
# design.json's runs, so bench-all and sign-off run it too.
bench-crossings:
	@$(MAKE) --no-print-directory bench TEST=crossings SIM_PERIOD_NS=9.0
bench-crossings-slow-core:
	@$(MAKE) --no-print-directory bench TEST=crossings SIM_PERIOD_NS=32.0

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

# The timing study's class table must fail on an end it cannot read and on
# an end that does not fail
timing-classes-negative:
	@for case in bad_slack passing_end; do \
	  if python3 scripts/timing_classes.py tests/cases/timing_study/$$case.tsv \
	      --output build/timing_classes_$$case.rpt > build/timing_classes_$$case.log 2>&1; then \
	    echo "$@: FAILED, $$case.tsv gave a class table"; exit 1; \
	  else echo "$@: $$case.tsv failed, as it must: $$(tail -n 1 build/timing_classes_$$case.log)"; fi; \
	done

# Power of each grade on the one layout, each from testbench runs at its
# own period and timed at it, in a folder of its own
.PHONY: power-133 power-125
# Both grades are measured even when the first misses a target
power:
	@status=0; $(MAKE) --no-print-directory power-133 || status=1; \
	  $(MAKE) --no-print-directory power-125 || status=1; exit $$status
power-133:
	@$(MAKE) --no-print-directory power-grade POWER_GRADE=133 SIM_PERIOD_NS=7.5 POWER_DIR=build/power_133
power-125:
	@$(MAKE) --no-print-directory power-grade POWER_GRADE=125 SIM_PERIOD_NS=8.0 POWER_DIR=build/power_125

# Every CI step runs, and the summary line counts them
CI_STEPS := model-check check-grade-design signoff-function signoff-function-133 bench-flag-line \
  bench-crossings bench-crossings-slow-core gate-hold-proof gate-hold-proof-negative window-diff window-diff-negative \
  window-port-proof window-port-proof-negative group-first-assert group-first-assert-negative \
  synth gate-proof-units \
  gate-proof-negative timing-classes-negative floorplan place grt check-layout early \
  cts route finish check-routed check-feed-points check-spare-table check-pending-negative skew equivalence reset-sim reset-sim-negative \
  scan-shift scan-shift-negative \
  eco-synth eco-route eco-final eco-equivalence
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
# The own checks run beside the 125 MHz grade's whole run, since only one
# whole run may run at a time; the 133 MHz grade's whole run follows. Both
# grades judge the one layout. The own checks' log is printed when they end.
signoff: $(PNR_DIR)/final.gds $(PNR_DIR)/final.odb
	@mkdir -p $(SIGNOFF_OUT)
	@echo "signoff: own checks in $(SIGNOFF_OUT)/own.log"
	-@{ $(MAKE) --no-print-directory own-checks > $(SIGNOFF_OUT)/own.log 2>&1; \
	    echo $$? > $(SIGNOFF_OUT)/own.status; } & \
	  signoff run $(CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full; echo $$? > $(SIGNOFF_OUT)/full.status; wait
	-signoff run $(CONFIG_133) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full_133; echo $$? > $(SIGNOFF_OUT)/full_133.status
	@grep -E '^[a-z0-9-]+: (FAILED|PASS)|^own-checks: ' $(SIGNOFF_OUT)/own.log
	@for run in full own full_133; do echo "signoff: $$run exit $$(cat $(SIGNOFF_OUT)/$$run.status)"; done
	@for run in full own full_133; do test "$$(cat $(SIGNOFF_OUT)/$$run.status)" = 0 || exit 1; done

# Small picture of the released layout for the README
# ImageMagick scales the full picture down and cuts it to 64 colours, which
# keeps the file well under 1 MB.
README_PICTURE := doc/images/layout_small.png
readme-picture: $(PNR_DIR)/routed.png
	convert $< -resize 1000x -colors 64 PNG8:$(README_PICTURE)
	@identify $(README_PICTURE); ls -l $(README_PICTURE)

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
