# ECO rules: a functional ECO on the routed database of the present layout
#
# An ECO is a folder of patches (rtl.patch, and model.patch and tb.patch when
# the function seen by the testbench changes) with registers.txt, the
# instance patterns of the registers whose next state it changes. make copies
# the sources to $(ECO_DIR)/src, applies the patches, synthesises the copy,
# plans the changed registers' fan-in cones as edits of the routed database
# (scripts/eco_cones.py), and places, routes and finishes them with every
# start cell locked (flow/eco_*.tcl). ECO_CASE names the folder. The trial
# case in tests/cases/eco_trial loads FLAG_LINE on every flagged line, a
# change of known size, and shows that the stages work on the present
# layout; its function is not the block's, so its testbench is not run.

ECO_CASE ?= tests/cases/eco_trial
ECO_NAME ?= $(notdir $(ECO_CASE))
ECO_DIR ?= build/eco/$(ECO_NAME)
ECO_PREFIX ?= $(ECO_NAME)_
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard $(ECO_CASE)/*.patch))
ECO_REGISTERS = $(ECO_CASE)/registers.txt
ECO_COPIED := Makefile design.json rtl model tb sim tests constraints tools flow formal scripts signoff eco
ECO_SOURCES := $(shell find rtl model tb sim constraints tools flow formal scripts $(ECO_CASE) -type f 2>/dev/null) \
  Makefile design.json

.PHONY: eco-src eco-bench-all

# Copy the sources and apply every patch of the ECO
# $(1) copy folder, $(2) patches
eco_copy = rm -rf $(1) && mkdir -p $(1) && cp -r $(ECO_COPIED) $(1)/ && \
  for patch in $(2); do echo "eco: applying $$patch to $(1)"; \
    patch --no-backup-if-mismatch -s -p1 -d $(1) < $$patch || exit 1; done

eco-src: $(ECO_SRC)/.patched

$(ECO_SRC)/.patched: $(ECO_PATCHES) $(ECO_SOURCES)
	@test -n "$(ECO_PATCHES)" || { echo "eco: FAILED, no patch in $(ECO_CASE)"; exit 1; }
	@$(call eco_copy,$(ECO_SRC),$(ECO_PATCHES))
	@touch $@

# Every testbench run on the patched copy
eco-bench-all: $(ECO_SRC)/.patched
	@$(MAKE) --no-print-directory -C $(ECO_SRC) bench-all

# Design description of a patched copy, with its sources named from the project root
# $(1) copy folder, $(2) description to write
eco_design = python3 -c 'import json, sys; \
  folder, target = sys.argv[1:]; d = json.load(open(folder + "/design.json")); \
  d["files"] = [folder + "/" + f for f in d["files"]]; \
  d["bench"]["files"] = [folder + "/" + f for f in d["bench"]["files"]]; \
  d["model"] = folder + "/" + d["model"]; \
  json.dump(d, open(target, "w"), indent=2)' $(1) $(2)

.PHONY: eco-design
eco-design: $(ECO_DIR)/design.json

$(ECO_DIR)/design.json: $(ECO_SRC)/.patched
	@$(call eco_design,$(ECO_SRC),$@)

# Synthesis of the patched copy, with the base's settings
ECO_SYNTH = $(ECO_DIR)/synth
ECO_NETLIST = $(ECO_SYNTH)/wainscot_trs.v
ECO_PNR = $(ECO_DIR)/pnr

.PHONY: eco-synth eco-plan eco-place eco-route eco-final eco-finish eco

eco-synth: $(ECO_NETLIST)

# The synthesis rule itself makes the netlist inside the call below
ifneq ($(SYNTH_DIR),$(ECO_SYNTH))
$(ECO_NETLIST): $(ECO_DIR)/design.json
	@$(MAKE) --no-print-directory synth DESIGN_JSON=$(ECO_DIR)/design.json SYNTH_DIR=$(ECO_SYNTH)
endif

ECO_LEF_VIEWS = $(PNR_PLATFORM)/lef/sg13g2_stdcell.lef $(PNR_PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $(PNR_PLATFORM)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

ifeq ($(wildcard $(ECO_CASE)/spares.txt),)
ECO_PICTURE_CELLS = ECO_PREFIX=$(ECO_PREFIX)
# Plan: the changed registers' fan-in cones, as edits of the routed database

eco-plan: $(ECO_PNR)/eco_edits.tcl

$(ECO_PNR)/eco_edits.tcl: $(ECO_NETLIST) $(PNR_DIR)/final.odb scripts/eco_cones.py $(ECO_REGISTERS)
	@mkdir -p $(ECO_PNR)
	python3 scripts/eco_cones.py --new $(ECO_NETLIST) --routed $(PNR_DIR)/final.v --lef $(ECO_LEF_VIEWS) \
	  --changed $$(grep -v '^#' $(ECO_REGISTERS)) --prefix $(ECO_PREFIX) --tcl $@ --plan $(ECO_PNR)/eco_plan.txt

# Layout stages of the ECO, each on the database of the one before
# $(1) stage name, $(2) script
ECO_RUN = $(PNR_LATE_ENV) RESULTS_DIR=$(ECO_PNR) ECO_START_DB=$(PNR_DIR)/final.odb \
  ECO_EDITS=$(ECO_PNR)/eco_edits.tcl DETAIL_OPTIONS="$(PNR_ECO_DETAIL_OPTIONS)" \
  $(PNR_EXE) -threads $(PNR_THREADS) -exit -no_init
eco_stage = echo "eco: $(1), log in $(ECO_PNR)/$(1).log"; start=$$(date +%s); \
  $(ECO_RUN) $(2) > $(ECO_PNR)/$(1).log 2>&1; status=$$?; \
  grep -E '^(eco|route|finish|timing):' $(ECO_PNR)/$(1).log; \
  test $$status -eq 0 || tail -n 25 $(ECO_PNR)/$(1).log; \
  echo "eco: $(1) took $$(( $$(date +%s) - start )) s, exit $$status"; exit $$status

eco-place: $(ECO_PNR)/eco_place.odb
eco-route: $(ECO_PNR)/5_route.odb
# The finishing stage alone, which writes the routed netlist that the equivalence reads
eco-final: $(ECO_PNR)/final.odb
eco-finish: $(ECO_PNR)/final.odb $(ECO_PNR)/final.gds $(ECO_PNR)/routed.png $(ECO_PNR)/eco_cells.png
eco: eco-finish

$(ECO_PNR)/eco_place.odb: $(ECO_PNR)/eco_edits.tcl $(PNR_DIR)/final.odb $(PNR_FLOW)/eco_place.tcl \
    $(PNR_FLOW)/eco_procs.tcl $(PNR_LATE_COMMON)
	@$(call eco_stage,eco_place,$(PNR_FLOW)/eco_place.tcl)

$(ECO_PNR)/5_route.odb: $(ECO_PNR)/eco_place.odb $(PNR_FLOW)/eco_route.tcl $(PNR_LATE_COMMON) tools/route.mk
	@$(call eco_stage,eco_route,$(PNR_FLOW)/eco_route.tcl)

# Fill and outputs as the base flow makes them, from the ECO's own route:
# the base's timing ECO would resize and move start cells
$(ECO_PNR)/final.odb: export FINISH_FROM = 5_route
$(ECO_PNR)/final.odb: $(ECO_PNR)/5_route.odb $(PNR_FLOW)/finish.tcl $(PNR_LATE_COMMON)
	@$(call eco_stage,6_finish,$(PNR_FLOW)/finish.tcl)

else
# Metal-only ECO: spare gates rewired on the routed database
# The case's spares.txt names the gates and the pins that move. Every cell
# keeps its place and master, the nets whose pins change are routed at or
# below ECO_TOP_LAYER, and every other net keeps its wires exactly.
ECO_SPARE_EDITS = $(ECO_CASE)/spares.txt
ECO_SPARE_REACH_UM ?= 400
ECO_TOP_LAYER ?= Metal3
ECO_METAL_RUN = $(PNR_LATE_ENV) RESULTS_DIR=$(ECO_PNR) ECO_START_DB=$(PNR_DIR)/final.odb \
  ECO_SPARE_EDITS=$(ECO_SPARE_EDITS) ECO_SPARE_REACH_UM=$(ECO_SPARE_REACH_UM) ECO_TOP_LAYER=$(ECO_TOP_LAYER) \
  $(PNR_EXE) -threads $(PNR_THREADS) -exit -no_init
eco_metal_stage = echo "eco: $(1), log in $(ECO_PNR)/$(1).log"; start=$$(date +%s); \
  $(ECO_METAL_RUN) $(2) > $(ECO_PNR)/$(1).log 2>&1; status=$$?; \
  grep -E '^(eco|route|finish|timing):' $(ECO_PNR)/$(1).log; \
  test $$status -eq 0 || tail -n 25 $(ECO_PNR)/$(1).log; \
  echo "eco: $(1) took $$(( $$(date +%s) - start )) s, exit $$status"; exit $$status

.PHONY: eco-spare-edit
eco-spare-edit: $(ECO_PNR)/eco_edit.odb
eco-route: $(ECO_PNR)/5_route.odb
eco-final: $(ECO_PNR)/final.odb
eco-finish: $(ECO_PNR)/final.odb $(ECO_PNR)/final.gds $(ECO_PNR)/routed.png $(ECO_PNR)/eco_cells.png
eco: eco-finish

# The edit follows the synthesis of the patched copy, whose netlist and
# design description the plan, the checks and the sign-off run read
$(ECO_PNR)/eco_edit.odb: $(ECO_NETLIST) $(PNR_DIR)/final.odb $(ECO_SPARE_EDITS) $(PNR_FLOW)/eco_spares.tcl \
    $(PNR_LATE_COMMON)
	@mkdir -p $(ECO_PNR)
	@$(call eco_metal_stage,eco_spares,$(PNR_FLOW)/eco_spares.tcl)

$(ECO_PNR)/5_route.odb: $(ECO_PNR)/eco_edit.odb $(PNR_FLOW)/eco_metal_route.tcl $(PNR_LATE_COMMON)
	@$(call eco_metal_stage,eco_route,$(PNR_FLOW)/eco_metal_route.tcl)

$(ECO_PNR)/final.odb: $(ECO_PNR)/5_route.odb $(PNR_FLOW)/eco_metal_finish.tcl $(PNR_LATE_COMMON)
	@$(call eco_metal_stage,6_finish,$(PNR_FLOW)/eco_metal_finish.tcl)

# The picture highlights the spares that the ECO used
ECO_PICTURE_CELLS = ECO_CELLS="$$(awk 'NR > 1 {print $$3}' $(ECO_PNR)/eco_spares.txt)"

# Mask layers that differ from the start's GDS, by a layer-by-layer XOR
# Only the layers named may differ. The negative case names fewer layers
# than the ECO changes, on the same XOR table, and must fail.
ECO_MASK_LAYERS ?= Metal1.drawing Via1.drawing Metal2.drawing Via2.drawing Metal3.drawing
ECO_XOR = $(ECO_DIR)/layers/xor.txt
eco_mask_check = differing=$$(sed -n 's/^Summary: [0-9]* of [0-9]* layers differ: //p' $(ECO_XOR) \
    | tr ',' '\n' | sed 's/ *(.*//; s/^ *//' | grep -v '^$$'); \
  test -n "$$(grep '^Summary:' $(ECO_XOR))" || { echo "$@: FAILED, no summary in $(ECO_XOR)"; exit 1; }; \
  outside=""; for layer in $$differing; do \
    case " $(1) " in *" $$layer "*) ;; *) outside="$$outside $$layer";; esac; done; \
  echo "$@: layers that differ: $$(echo $$differing)"; \
  test -z "$$outside" || { echo "$@: FAILED, layers beyond $(1) differ:$$outside"; exit 1; }; \
  echo "$@: only $(1) may differ, and no other does"

.PHONY: eco-mask-layers eco-mask-layers-negative eco-check-spare-table
$(ECO_XOR): $(PNR_DIR)/final.gds $(ECO_PNR)/final.gds scripts/gds_xor.py
	@$(MAKE) --no-print-directory gds-xor BASE_GDS=$(PNR_DIR)/final.gds ECO_GDS=$(ECO_PNR)/final.gds XOR_OUT=$@

eco-mask-layers: $(ECO_XOR)
	@$(call eco_mask_check,$(ECO_MASK_LAYERS))

eco-mask-layers-negative: $(ECO_XOR)
	@if $(MAKE) --no-print-directory eco-mask-layers ECO_MASK_LAYERS="Metal1.drawing Via1.drawing"; then \
	  echo "$@: FAILED, Metal2 and Metal3 passed unlisted"; exit 1; \
	else echo "$@: the check failed with Metal2 and Metal3 unlisted, as it must"; fi

# The committed table of used and free spares must be that of the ECO layout
eco-check-spare-table: scripts/spare_table.py
	@$(call eco_need,$(ECO_PNR)/final.def $(PNR_DIR)/spare_cells.txt)
	@python3 scripts/spare_table.py $(PNR_DIR)/spare_cells.txt --layout $(ECO_PNR)/final.def \
	  --output $(ECO_PNR)/spare_cells.rst
	@diff -q $(ECO_PNR)/spare_cells.rst doc/spare_cells_$(ECO_NAME).rst \
	  && echo "$@: doc/spare_cells_$(ECO_NAME).rst matches the ECO layout" \
	  || { echo "$@: FAILED, run scripts/spare_table.py $(PNR_DIR)/spare_cells.txt --layout $(ECO_PNR)/final.def --output doc/spare_cells_$(ECO_NAME).rst"; exit 1; }

endif

$(ECO_PNR)/routed.png: $(ECO_PNR)/final.odb $(PNR_FLOW)/final_picture.tcl $(PNR_FLOW)/views.tcl
	@echo "eco: picture, log in $(ECO_PNR)/final_picture.log"
	@$(PNR_ENV) RESULTS_DIR=$(ECO_PNR) QT_QPA_PLATFORM=offscreen $(PNR_VIEWER) -threads $(PNR_THREADS) -exit -no_init \
	  -gui $(PNR_FLOW)/final_picture.tcl > $(ECO_PNR)/final_picture.log 2>&1 || { tail -n 20 $(ECO_PNR)/final_picture.log; exit 1; }

# OpenROAD draws the new cells, or the spares used, highlighted among their neighbours
.PHONY: eco-picture
eco-picture: $(ECO_PNR)/eco_cells.png
$(ECO_PNR)/eco_cells.png: $(ECO_PNR)/final.odb $(PNR_FLOW)/eco_picture.tcl $(PNR_FLOW)/views.tcl
	@echo "eco: picture of the new cells, log in $(ECO_PNR)/eco_picture.log"
	@$(PNR_ENV) RESULTS_DIR=$(ECO_PNR) $(ECO_PICTURE_CELLS) QT_QPA_PLATFORM=offscreen $(PNR_VIEWER) \
	  -threads $(PNR_THREADS) -exit -no_init -gui $(PNR_FLOW)/eco_picture.tcl > $(ECO_PNR)/eco_picture.log 2>&1 \
	  || { tail -n 20 $(ECO_PNR)/eco_picture.log; exit 1; }
	@grep '^picture:' $(ECO_PNR)/eco_picture.log

$(ECO_PNR)/final.gds: $(ECO_PNR)/final.odb $(PNR_FLOW)/gds_merge.py
	@echo "eco: GDS, log in $(ECO_PNR)/7_gds.log"
	@$(PNR_GDS_TOOL) -b -zz -r $(PNR_FLOW)/gds_merge.py \
	  -rd def_file=$(ECO_PNR)/final.def -rd tech_file=$(PNR_LAYOUT_TECH) \
	  -rd lef_files="$(PNR_PLATFORM)/lef/sg13g2_tech.lef $(ECO_LEF_VIEWS)" \
	  -rd gds_files="$(PNR_KIT_GDS)" -rd out_file=$@ > $(ECO_PNR)/7_gds.log 2>&1 \
	  || { tail -n 20 $(ECO_PNR)/7_gds.log; exit 1; }
	@! grep -m 3 'not found in LEF' $(ECO_PNR)/7_gds.log \
	  || { rm -f $@; echo "eco: FAILED, the GDS merge lacked a LEF view, see $(ECO_PNR)/7_gds.log"; exit 1; }
	@tail -n 1 $(ECO_PNR)/7_gds.log

# Own checks on the ECO layout

# Each check is the base's own rule, called again with the ECO's files. The
# layout folder is passed by its absolute path, because under its relative
# name the base's stage rules would merge with the ECO's above. Every stage
# product is handed to make as old (-o), so that no check rebuilds the layout.
# make takes a missing old file for present, so each check tests its inputs
# first and fails on a missing one.
ECO_THREADS ?= 4
ECO_LAYOUT = $(abspath $(ECO_PNR))
ECO_PRODUCTS = $(ECO_SRC)/.patched $(ECO_DIR)/design.json $(ECO_NETLIST) \
  $(addprefix $(ECO_PNR)/,1_floorplan.odb 2_place.odb 3_grt.odb 4_cts.odb eco_edits.tcl eco_place.odb \
    5_route.odb final.odb final.gds routed.png)
ECO_OPTIONS = --no-print-directory PNR_THREADS=$(ECO_THREADS) \
  $(foreach file,$(ECO_PRODUCTS),-o $(file) -o $(abspath $(file)))

# Fail unless every file named exists and holds something
# $(1) files
eco_need = for file in $(1); do \
  test -s $$file || { echo "$@: FAILED, $$file is missing or empty"; exit 1; }; done

# Clear a folder of results made from another layout
# -o keeps make from seeing a new layout, so files that are made only when
# the layout is newer are cleared whenever the layout's files change.
# $(1) folder
eco_fresh = stamp="$$(stat -c '%n %s %Y' $(addprefix $(ECO_PNR)/,final.odb final.def final.v final.gds))"; \
  if test "$$stamp" != "$$(cat $(1)/layout.txt 2>/dev/null)"; then \
    rm -rf $(1) && mkdir -p $(1) && echo "$$stamp" > $(1)/layout.txt && echo "$@: $(1) cleared for this layout"; fi

ECO_CHECKS = $(ECO_DIR)/checks
ECO_POWER = $(ECO_DIR)/power
ECO_CHAINS = $(PNR_DIR)/scan_chains.txt
ECO_VIEWS = $(ECO_DIR)/views

.PHONY: eco-own-checks eco-check-layout eco-check-routed eco-check-feed-points eco-skew eco-power \
  eco-reset-sim eco-reset-sim-negative eco-scan-shift eco-scan-shift-negative eco-equivalence \
  eco-views eco-view-check-timing-negative

# Placement timing and global-route overflow of the ECO stage
# The ECO places into the routed database and writes no placement DEF, so
# the floorplan check runs on final.def in eco-check-routed. The stage
# prints its overflow in its own words, so that line is rewritten into the
# form that the pending check reads.
eco-check-layout:
	@$(call eco_need,$(ECO_PNR)/eco_place.log)
	@mkdir -p $(ECO_CHECKS)
	@sed -n 's/^eco: global route, overflow/grt: final route, overflow/p' $(ECO_PNR)/eco_place.log \
	  > $(ECO_CHECKS)/eco_place_overflow.log
	python3 scripts/check_pending.py --corners eco_place $(ECO_PNR)/eco_place.log \
	  --overflow eco_place_overflow $(ECO_CHECKS)/eco_place_overflow.log

eco-check-routed:
	@$(call eco_need,$(addprefix $(ECO_PNR)/,final.odb final.def 6_finish.log))
	@$(MAKE) $(ECO_OPTIONS) check-routed PNR_DIR=$(ECO_LAYOUT)

# The committed feed points must be those of the ECO layout's straps
# The file's header names the DEF that it was read from, so the ECO's DEF is
# renamed to the base's before the two are compared.
eco-check-feed-points: scripts/feed_points.py
	@$(call eco_need,$(ECO_PNR)/final.def)
	@python3 scripts/feed_points.py $(ECO_PNR)/final.def --output $(ECO_PNR)/feed_points.toml
	@sed '1,3s|^# from $(ECO_PNR)/final.def:|# from $(PNR_DIR)/final.def:|' $(ECO_PNR)/feed_points.toml \
	  | diff - signoff/feed_points.toml > $(ECO_PNR)/feed_points.diff \
	  && echo "$@: signoff/feed_points.toml matches the ECO layout" \
	  || { head -n 20 $(ECO_PNR)/feed_points.diff; echo "$@: FAILED, the ECO layout's feed points differ"; exit 1; }

# The ECO has no tree stage of its own, so the skew is taken on the finished
# database, with extracted wires
eco-skew:
	@$(call eco_need,$(ECO_PNR)/final.odb)
	@$(MAKE) $(ECO_OPTIONS) skew PNR_DIR=$(ECO_LAYOUT) SKEW_DB=$(ECO_LAYOUT)/final.odb

# Power and gated share in the patched copy, whose testbench drives the loads
eco-power:
	@$(call eco_need,$(addprefix $(ECO_PNR)/,final.odb final.def final.v final.gds) $(ECO_NETLIST) \
	  $(ECO_SRC)/Makefile)
	@$(call eco_fresh,$(ECO_POWER))
	@$(MAKE) $(ECO_OPTIONS) -C $(ECO_SRC) power PNR_DIR=$(ECO_LAYOUT) POWER_DIR=$(abspath $(ECO_POWER)) \
	  GATED_SHARE_NETLISTS="$(abspath $(ECO_NETLIST)) $(ECO_LAYOUT)/final.v"

eco-reset-sim eco-reset-sim-negative:
	@$(call eco_need,$(ECO_PNR)/final.v)
	@$(MAKE) $(ECO_OPTIONS) $(@:eco-%=%) RESET_NETLIST=$(ECO_PNR)/final.v RESET_BUILD=$(ECO_DIR)/reset_sim

# The ECO keeps the base's chains
eco-scan-shift eco-scan-shift-negative:
	@$(call eco_need,$(ECO_PNR)/final.v $(ECO_CHAINS))
	@$(MAKE) $(ECO_OPTIONS) $(@:eco-%=%) SCAN_NETLIST=$(ECO_PNR)/final.v SCAN_CHAINS=$(ECO_CHAINS) \
	  SCAN_BUILD=$(ECO_DIR)/scan_sim

eco-views:
	@$(call eco_need,$(addprefix $(ECO_PNR)/,final.odb final.def final.v final.gds 7_gds.log))
	@$(call eco_fresh,$(ECO_VIEWS))
	@$(MAKE) $(ECO_OPTIONS) views PNR_DIR=$(ECO_LAYOUT) VIEWS_DIR=$(ECO_VIEWS)

eco-view-check-timing-negative:
	@$(call eco_need,$(addprefix $(ECO_PNR)/,final.odb final.def final.v final.gds 7_gds.log))
	@$(call eco_fresh,$(ECO_VIEWS))
	@$(MAKE) $(ECO_OPTIONS) view-check-timing-negative PNR_DIR=$(ECO_LAYOUT) VIEWS_DIR=$(ECO_VIEWS)

# Every check runs, and the summary line counts them
# The sign-off command measures timing and the supply drop itself. The unit
# gate proofs are left out: an ECO that changes a gated unit adds its change
# to their reference (GATE_PROOF_PATCHES) and runs them on the patched copy.
ECO_OWN_CHECKS := eco-check-layout eco-check-routed eco-check-feed-points eco-skew eco-power \
  eco-reset-sim eco-reset-sim-negative eco-scan-shift eco-scan-shift-negative eco-equivalence \
  eco-views eco-view-check-timing-negative

# A metal-only ECO places nothing, so its plan and masks are checked instead
ifneq ($(wildcard $(ECO_CASE)/spares.txt),)
ECO_OWN_CHECKS := $(filter-out eco-check-layout,$(ECO_OWN_CHECKS)) eco-plan-report eco-plan-negative \
  eco-mask-layers eco-mask-layers-negative eco-check-spare-table
endif

eco-own-checks:
	@echo "eco-own-checks: layout in $(ECO_PNR), final.odb of $$(date -r $(ECO_PNR)/final.odb '+%F %T' 2>/dev/null)"
	@passed=0; failed=0; failures=""; \
	  for step in $(ECO_OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	  done; \
	  test -z "$$failures" || echo "eco-own-checks: failed:$$failures"; \
	  echo "eco-own-checks: $$passed passed, $$failed failed"; \
	  test $$failed -eq 0

# Slack at the changed registers, on the base and on the ECO
.PHONY: eco-endpoints
ECO_ENDPOINTS_ENV = $(PNR_LATE_ENV) RESULTS_DIR=$(ECO_PNR) ECO_REGISTERS="$$(grep -v '^\#' $(ECO_REGISTERS))" \
  ECO_NETS_FILE=$(ECO_PNR)/eco_nets.txt
eco-endpoints: $(ECO_PNR)/final.odb $(PNR_DIR)/final.odb $(PNR_FLOW)/eco_endpoints.tcl
	@$(ECO_ENDPOINTS_ENV) ECO_LABEL=base ECO_DB=$(PNR_DIR)/final.odb $(PNR_EXE) -threads $(PNR_THREADS) -exit -no_init \
	  $(PNR_FLOW)/eco_endpoints.tcl \
	  > $(ECO_PNR)/eco_endpoints_base.log 2>&1 || { tail -n 20 $(ECO_PNR)/eco_endpoints_base.log; exit 1; }
	@$(ECO_ENDPOINTS_ENV) ECO_LABEL=eco ECO_DB=$(ECO_PNR)/final.odb $(PNR_EXE) -threads $(PNR_THREADS) -exit -no_init \
	  $(PNR_FLOW)/eco_endpoints.tcl \
	  > $(ECO_PNR)/eco_endpoints_eco.log 2>&1 || { tail -n 20 $(ECO_PNR)/eco_endpoints_eco.log; exit 1; }
	@cat $(ECO_PNR)/eco_endpoints_base.rpt; tail -n +2 $(ECO_PNR)/eco_endpoints_eco.rpt
