# ECO rules: patched copies of the frozen sources

ECO1_DIR ?= build/eco1
ECO1_SRC = $(ECO1_DIR)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_BASE_PATCHES := $(filter-out eco/eco1/rtl.patch,$(ECO1_PATCHES))
ECO_COPIED := Makefile design.json rtl model tb sim tests constraints tools flow formal scripts signoff eco
ECO_SOURCES := $(shell find rtl model tb sim tests constraints tools flow formal scripts -type f 2>/dev/null) \
  Makefile design.json

.PHONY: eco1-src eco1-bench-all eco1-bench-base

# Copy the frozen sources and apply every patch of ECO 1
# $(1) copy folder, $(2) patches
eco_copy = rm -rf $(1) && mkdir -p $(1) && cp -r $(ECO_COPIED) $(1)/ && \
  for patch in $(2); do echo "eco: applying $$patch to $(1)"; \
    patch --no-backup-if-mismatch -s -p1 -d $(1) < $$patch || exit 1; done

eco1-src: $(ECO1_SRC)/.patched

$(ECO1_SRC)/.patched: $(ECO1_PATCHES) $(ECO_SOURCES)
	@$(call eco_copy,$(ECO1_SRC),$(ECO1_PATCHES))
	@touch $@

# Every testbench run on the patched copy
eco1-bench-all: $(ECO1_SRC)/.patched
	@$(MAKE) --no-print-directory -C $(ECO1_SRC) bench-all

# The patched model and testbench on the frozen RTL
ECO1_BASE_SRC = $(ECO1_DIR)/bench_on_base
eco1-bench-base: $(ECO1_PATCHES) $(ECO_SOURCES)
	@$(call eco_copy,$(ECO1_BASE_SRC),$(ECO1_BASE_PATCHES))
	@$(MAKE) --no-print-directory -C $(ECO1_BASE_SRC) bench-all

# That run must fail, and on FLAG_LINE
.PHONY: eco1-bench-negative
eco1-bench-negative:
	@if $(MAKE) --no-print-directory eco1-bench-base; then \
	  echo "eco1-bench-negative: FAILED, the patched testbench passed on the frozen RTL"; exit 1; fi
	@grep -h '^ERROR' $(ECO1_BASE_SRC)/build/tb/*.log | head -n 5
	@grep -q '^ERROR.*FLAG_LINE' $(ECO1_BASE_SRC)/build/tb/*.log \
	  || { echo "eco1-bench-negative: FAILED, no FLAG_LINE miss among the failures"; exit 1; }
	@echo "eco1-bench-negative: the patched testbench fails on the frozen RTL, as it must"

# Design description of a patched copy, with its sources named from the project root
# $(1) copy folder, $(2) description to write
eco_design = python3 -c 'import json, sys; \
  folder, target = sys.argv[1:]; d = json.load(open(folder + "/design.json")); \
  d["files"] = [folder + "/" + f for f in d["files"]]; \
  d["bench"]["files"] = [folder + "/" + f for f in d["bench"]["files"]]; \
  d["model"] = folder + "/" + d["model"]; \
  json.dump(d, open(target, "w"), indent=2)' $(1) $(2)

.PHONY: eco1-design
eco1-design: $(ECO1_DIR)/design.json

$(ECO1_DIR)/design.json: $(ECO1_SRC)/.patched
	@$(call eco_design,$(ECO1_SRC),$@)

# Synthesis of the patched copy, with the base's settings
ECO1_SYNTH = $(ECO1_DIR)/synth
ECO1_NETLIST = $(ECO1_SYNTH)/wainscot_trs.v
ECO1_PNR = $(ECO1_DIR)/pnr

.PHONY: eco1-synth eco1-plan eco1-place eco1-route eco1-finish eco1

eco1-synth: $(ECO1_NETLIST)

# The synthesis rule itself makes the netlist inside the call below
ifneq ($(SYNTH_DIR),$(ECO1_SYNTH))
$(ECO1_NETLIST): $(ECO1_DIR)/design.json
	@$(MAKE) --no-print-directory synth DESIGN_JSON=$(ECO1_DIR)/design.json SYNTH_DIR=$(ECO1_SYNTH)
endif

# Plan: the changed registers' fan-in cones, as edits of the routed database
ECO_LEF_VIEWS = $(PNR_PLATFORM)/lef/sg13g2_stdcell.lef $(PNR_PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $(PNR_PLATFORM)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

eco1-plan: $(ECO1_PNR)/eco_edits.tcl

$(ECO1_PNR)/eco_edits.tcl: $(ECO1_NETLIST) $(PNR_DIR)/final.odb scripts/eco_cones.py eco/eco1/registers.txt
	@mkdir -p $(ECO1_PNR)
	python3 scripts/eco_cones.py --new $(ECO1_NETLIST) --routed $(PNR_DIR)/final.v --lef $(ECO_LEF_VIEWS) \
	  --changed $$(grep -v '^#' eco/eco1/registers.txt) --prefix eco1_ --tcl $@ --plan $(ECO1_PNR)/eco_plan.txt

# Layout stages of the ECO, each on the database of the one before
# $(1) stage name, $(2) script
ECO1_RUN = $(PNR_LATE_ENV) RESULTS_DIR=$(ECO1_PNR) ECO_START_DB=$(PNR_DIR)/final.odb \
  ECO_EDITS=$(ECO1_PNR)/eco_edits.tcl DETAIL_OPTIONS="$(PNR_ECO_DETAIL_OPTIONS)" \
  $(PNR_EXE) -threads $(PNR_THREADS) -exit -no_init
eco1_stage = echo "eco: $(1), log in $(ECO1_PNR)/$(1).log"; start=$$(date +%s); \
  $(ECO1_RUN) $(2) > $(ECO1_PNR)/$(1).log 2>&1; status=$$?; \
  grep -E '^(eco|route|finish|timing):' $(ECO1_PNR)/$(1).log; \
  test $$status -eq 0 || tail -n 25 $(ECO1_PNR)/$(1).log; \
  echo "eco: $(1) took $$(( $$(date +%s) - start )) s, exit $$status"; exit $$status

eco1-place: $(ECO1_PNR)/eco_place.odb
eco1-route: $(ECO1_PNR)/5_route.odb
eco1-finish: $(ECO1_PNR)/final.odb $(ECO1_PNR)/final.gds $(ECO1_PNR)/routed.png $(ECO1_PNR)/eco_cells.png
eco1: eco1-finish

$(ECO1_PNR)/eco_place.odb: $(ECO1_PNR)/eco_edits.tcl $(PNR_DIR)/final.odb $(PNR_FLOW)/eco_place.tcl \
    $(PNR_FLOW)/eco_procs.tcl $(PNR_LATE_COMMON)
	@$(call eco1_stage,eco_place,$(PNR_FLOW)/eco_place.tcl)

$(ECO1_PNR)/5_route.odb: $(ECO1_PNR)/eco_place.odb $(PNR_FLOW)/eco_route.tcl $(PNR_LATE_COMMON) tools/route.mk
	@$(call eco1_stage,eco_route,$(PNR_FLOW)/eco_route.tcl)

# Fill and outputs as the base flow makes them
$(ECO1_PNR)/final.odb: $(ECO1_PNR)/5_route.odb $(PNR_FLOW)/finish.tcl $(PNR_LATE_COMMON)
	@$(call eco1_stage,6_finish,$(PNR_FLOW)/finish.tcl)

$(ECO1_PNR)/routed.png: $(ECO1_PNR)/final.odb $(PNR_FLOW)/final_picture.tcl $(PNR_FLOW)/views.tcl
	@echo "eco: picture, log in $(ECO1_PNR)/final_picture.log"
	@$(PNR_ENV) RESULTS_DIR=$(ECO1_PNR) QT_QPA_PLATFORM=offscreen $(PNR_VIEWER) -threads $(PNR_THREADS) -exit -no_init \
	  -gui $(PNR_FLOW)/final_picture.tcl > $(ECO1_PNR)/final_picture.log 2>&1 || { tail -n 20 $(ECO1_PNR)/final_picture.log; exit 1; }

# OpenROAD draws the new cells, highlighted among their neighbours
.PHONY: eco1-picture
eco1-picture: $(ECO1_PNR)/eco_cells.png
$(ECO1_PNR)/eco_cells.png: $(ECO1_PNR)/final.odb $(PNR_FLOW)/eco_picture.tcl $(PNR_FLOW)/views.tcl
	@echo "eco: picture of the new cells, log in $(ECO1_PNR)/eco_picture.log"
	@$(PNR_ENV) RESULTS_DIR=$(ECO1_PNR) ECO_PREFIX=eco1_ QT_QPA_PLATFORM=offscreen $(PNR_VIEWER) \
	  -threads $(PNR_THREADS) -exit -no_init -gui $(PNR_FLOW)/eco_picture.tcl > $(ECO1_PNR)/eco_picture.log 2>&1 \
	  || { tail -n 20 $(ECO1_PNR)/eco_picture.log; exit 1; }
	@grep '^picture:' $(ECO1_PNR)/eco_picture.log

$(ECO1_PNR)/final.gds: $(ECO1_PNR)/final.odb $(PNR_FLOW)/gds_merge.py
	@echo "eco: GDS, log in $(ECO1_PNR)/7_gds.log"
	@$(PNR_GDS_TOOL) -b -zz -r $(PNR_FLOW)/gds_merge.py \
	  -rd def_file=$(ECO1_PNR)/final.def -rd tech_file=$(PNR_LAYOUT_TECH) \
	  -rd lef_files="$(PNR_PLATFORM)/lef/sg13g2_tech.lef $(ECO_LEF_VIEWS)" \
	  -rd gds_files="$(PNR_KIT_GDS)" -rd out_file=$@ > $(ECO1_PNR)/7_gds.log 2>&1 \
	  || { tail -n 20 $(ECO1_PNR)/7_gds.log; exit 1; }
	@tail -n 1 $(ECO1_PNR)/7_gds.log

# Own checks on the ECO layout

# Each check is the base's own rule, called again with the ECO's files. The
# layout folder is passed by its absolute path, because under its relative
# name the base's stage rules would merge with the ECO's above. Every stage
# product is handed to make as old (-o), so that no check rebuilds the layout.
# make takes a missing old file for present, so each check tests its inputs
# first and fails on a missing one.
ECO1_THREADS ?= 4
ECO1_LAYOUT = $(abspath $(ECO1_PNR))
ECO1_PRODUCTS = $(ECO1_SRC)/.patched $(ECO1_DIR)/design.json $(ECO1_NETLIST) \
  $(addprefix $(ECO1_PNR)/,1_floorplan.odb 2_place.odb 3_grt.odb 4_cts.odb eco_edits.tcl eco_place.odb \
    5_route.odb final.odb final.gds routed.png)
ECO1_OPTIONS = --no-print-directory PNR_THREADS=$(ECO1_THREADS) \
  $(foreach file,$(ECO1_PRODUCTS),-o $(file) -o $(abspath $(file)))

# Fail unless every file named exists and holds something
# $(1) files
eco1_need = for file in $(1); do \
  test -s $$file || { echo "$@: FAILED, $$file is missing or empty"; exit 1; }; done

# Clear a folder of results made from another layout
# -o keeps make from seeing a new layout, so files that are made only when
# the layout is newer are cleared whenever the layout's files change.
# $(1) folder
eco1_fresh = stamp="$$(stat -c '%n %s %Y' $(addprefix $(ECO1_PNR)/,final.odb final.def final.v final.gds))"; \
  if test "$$stamp" != "$$(cat $(1)/layout.txt 2>/dev/null)"; then \
    rm -rf $(1) && mkdir -p $(1) && echo "$$stamp" > $(1)/layout.txt && echo "$@: $(1) cleared for this layout"; fi

ECO1_CHECKS = $(ECO1_DIR)/checks
ECO1_POWER = $(ECO1_DIR)/power
ECO1_CHAINS = $(PNR_DIR)/scan_chains.txt
ECO1_VIEWS = $(ECO1_DIR)/views
ECO1_FROZEN = $(ECO1_DIR)/frozen_rtl

.PHONY: eco1-own-checks eco1-check-layout eco1-check-routed eco1-check-feed-points eco1-skew eco1-power \
  eco1-reset-sim eco1-reset-sim-negative eco1-scan-shift eco1-scan-shift-negative eco1-equivalence \
  eco1-frozen-rtl eco1-views eco1-view-check-timing-negative

# Placement timing and global-route overflow of the ECO stage
# The ECO places into the routed database and writes no placement DEF, so
# the floorplan check runs on final.def in eco1-check-routed. The stage
# prints its overflow in its own words, so that line is rewritten into the
# form that the pending check reads.
eco1-check-layout:
	@$(call eco1_need,$(ECO1_PNR)/eco_place.log)
	@mkdir -p $(ECO1_CHECKS)
	@sed -n 's/^eco: global route, overflow/grt: final route, overflow/p' $(ECO1_PNR)/eco_place.log \
	  > $(ECO1_CHECKS)/eco_place_overflow.log
	python3 scripts/check_pending.py --corners eco_place $(ECO1_PNR)/eco_place.log \
	  --overflow eco_place_overflow $(ECO1_CHECKS)/eco_place_overflow.log

eco1-check-routed:
	@$(call eco1_need,$(addprefix $(ECO1_PNR)/,final.odb final.def 6_finish.log))
	@$(MAKE) $(ECO1_OPTIONS) check-routed PNR_DIR=$(ECO1_LAYOUT)

# The committed feed points must be those of the ECO layout's straps
# The file's header names the DEF that it was read from, so the ECO's DEF is
# renamed to the base's before the two are compared.
eco1-check-feed-points: scripts/feed_points.py
	@$(call eco1_need,$(ECO1_PNR)/final.def)
	@python3 scripts/feed_points.py $(ECO1_PNR)/final.def --output $(ECO1_PNR)/feed_points.toml
	@sed '1,3s|^# from $(ECO1_PNR)/final.def:|# from $(PNR_DIR)/final.def:|' $(ECO1_PNR)/feed_points.toml \
	  | diff - signoff/feed_points.toml > $(ECO1_PNR)/feed_points.diff \
	  && echo "$@: signoff/feed_points.toml matches the ECO layout" \
	  || { head -n 20 $(ECO1_PNR)/feed_points.diff; echo "$@: FAILED, the ECO layout's feed points differ"; exit 1; }

# The ECO has no tree stage of its own, so the skew is taken on the finished
# database, with extracted wires
eco1-skew:
	@$(call eco1_need,$(ECO1_PNR)/final.odb)
	@$(MAKE) $(ECO1_OPTIONS) skew PNR_DIR=$(ECO1_LAYOUT) SKEW_DB=$(ECO1_LAYOUT)/final.odb

# Power and gated share in the patched copy, whose testbench drives the loads
eco1-power:
	@$(call eco1_need,$(addprefix $(ECO1_PNR)/,final.odb final.def final.v final.gds) $(ECO1_NETLIST) \
	  $(ECO1_SRC)/Makefile)
	@$(call eco1_fresh,$(ECO1_POWER))
	@$(MAKE) $(ECO1_OPTIONS) -C $(ECO1_SRC) power PNR_DIR=$(ECO1_LAYOUT) POWER_DIR=$(abspath $(ECO1_POWER)) \
	  GATED_SHARE_NETLISTS="$(abspath $(ECO1_NETLIST)) $(ECO1_LAYOUT)/final.v"

eco1-reset-sim eco1-reset-sim-negative:
	@$(call eco1_need,$(ECO1_PNR)/final.v)
	@$(MAKE) $(ECO1_OPTIONS) $(@:eco1-%=%) RESET_NETLIST=$(ECO1_PNR)/final.v RESET_BUILD=$(ECO1_DIR)/reset_sim

# The ECO keeps the base's chains
eco1-scan-shift eco1-scan-shift-negative:
	@$(call eco1_need,$(ECO1_PNR)/final.v $(ECO1_CHAINS))
	@$(MAKE) $(ECO1_OPTIONS) $(@:eco1-%=%) SCAN_NETLIST=$(ECO1_PNR)/final.v SCAN_CHAINS=$(ECO1_CHAINS) \
	  SCAN_BUILD=$(ECO1_DIR)/scan_sim

# Frozen RTL with the ECO's change, the reference of the unit gate proofs
# The frozen RTL clocks the flag line gate from clk, where the patched RTL
# takes the unit clock, so that context line is adapted before the patch
# applies.
eco1-frozen-rtl: eco/eco1/rtl.patch
	@rm -rf $(ECO1_FROZEN) && mkdir -p $(ECO1_FROZEN)
	@set -o pipefail; git archive $(GATE_PROOF_BASE) rtl design.json | tar -x -C $(ECO1_FROZEN) \
	  || { echo "$@: FAILED, no RTL at $(GATE_PROOF_BASE)"; exit 1; }
	@sed 's/^\( *\.clk *\)(unit_clk),$$/\1(clk),/' $< | patch --no-backup-if-mismatch -s -p1 -d $(ECO1_FROZEN) \
	  || { echo "$@: FAILED, $< does not apply to the RTL of $(GATE_PROOF_BASE)"; exit 1; }
	@echo "$@: RTL of $(GATE_PROOF_BASE) with $< in $(ECO1_FROZEN)"

eco1-views:
	@$(call eco1_need,$(addprefix $(ECO1_PNR)/,final.odb final.def final.v final.gds 7_gds.log))
	@$(call eco1_fresh,$(ECO1_VIEWS))
	@$(MAKE) $(ECO1_OPTIONS) views PNR_DIR=$(ECO1_LAYOUT) VIEWS_DIR=$(ECO1_VIEWS)

eco1-view-check-timing-negative:
	@$(call eco1_need,$(addprefix $(ECO1_PNR)/,final.odb final.def final.v final.gds 7_gds.log))
	@$(call eco1_fresh,$(ECO1_VIEWS))
	@$(MAKE) $(ECO1_OPTIONS) view-check-timing-negative PNR_DIR=$(ECO1_LAYOUT) VIEWS_DIR=$(ECO1_VIEWS)

# Every check runs, and the summary line counts them
# The sign-off command measures timing and the supply drop itself. The hold
# proofs are left out, because the ECO changes none of their units' RTL.
ECO1_OWN_CHECKS := eco1-check-layout eco1-check-routed eco1-check-feed-points eco1-skew eco1-power \
  eco1-reset-sim eco1-reset-sim-negative eco1-scan-shift eco1-scan-shift-negative eco1-equivalence \
  eco1-gate-proof-units eco1-views eco1-view-check-timing-negative
eco1-own-checks:
	@echo "eco1-own-checks: layout in $(ECO1_PNR), final.odb of $$(date -r $(ECO1_PNR)/final.odb '+%F %T' 2>/dev/null)"
	@passed=0; failed=0; failures=""; \
	  for step in $(ECO1_OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	  done; \
	  test -z "$$failures" || echo "eco1-own-checks: failed:$$failures"; \
	  echo "eco1-own-checks: $$passed passed, $$failed failed"; \
	  test $$failed -eq 0

# Sign-off of the ECO's function, and of its layout against the start, whose
# goals also read the bench and placement figures
ECO1_CONFIG := signoff/wainscot_trs_eco1.toml
.PHONY: eco1-signoff-function eco1-frozen
eco1-signoff-function: $(ECO1_DIR)/design.json
	signoff run $(ECO1_CONFIG) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/eco1_function

eco1-frozen: $(ECO1_PNR)/final.odb
	signoff run $(ECO1_CONFIG) --only bench,placement,frozen,goals --out $(SIGNOFF_OUT)/eco1_frozen

# Slack at the changed registers, on the base and on the ECO
.PHONY: eco1-endpoints
ECO1_ENDPOINTS_ENV = $(PNR_LATE_ENV) RESULTS_DIR=$(ECO1_PNR) ECO_REGISTERS="$$(grep -v '^\#' eco/eco1/registers.txt)"
eco1-endpoints: $(ECO1_PNR)/final.odb $(PNR_DIR)/final.odb $(PNR_FLOW)/eco_endpoints.tcl
	@$(ECO1_ENDPOINTS_ENV) ECO_LABEL=base ECO_DB=$(PNR_DIR)/final.odb $(PNR_EXE) -threads $(PNR_THREADS) -exit -no_init \
	  $(PNR_FLOW)/eco_endpoints.tcl \
	  > $(ECO1_PNR)/eco_endpoints_base.log 2>&1 || { tail -n 20 $(ECO1_PNR)/eco_endpoints_base.log; exit 1; }
	@$(ECO1_ENDPOINTS_ENV) ECO_LABEL=eco ECO_DB=$(ECO1_PNR)/final.odb $(PNR_EXE) -threads $(PNR_THREADS) -exit -no_init \
	  $(PNR_FLOW)/eco_endpoints.tcl \
	  > $(ECO1_PNR)/eco_endpoints_eco.log 2>&1 || { tail -n 20 $(ECO1_PNR)/eco_endpoints_eco.log; exit 1; }
	@cat $(ECO1_PNR)/eco_endpoints_base.rpt; tail -n +2 $(ECO1_PNR)/eco_endpoints_eco.rpt
