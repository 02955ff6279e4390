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

# The patched model and testbench on the frozen RTL must fail
ECO1_BASE_SRC = $(ECO1_DIR)/bench_on_base
eco1-bench-base: $(ECO1_PATCHES) $(ECO_SOURCES)
	@$(call eco_copy,$(ECO1_BASE_SRC),$(ECO1_BASE_PATCHES))
	@$(MAKE) --no-print-directory -C $(ECO1_BASE_SRC) bench-all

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
  ECO_EDITS=$(ECO1_PNR)/eco_edits.tcl $(PNR_EXE) -threads $(PNR_THREADS) -exit -no_init
eco1_stage = echo "eco: $(1), log in $(ECO1_PNR)/$(1).log"; start=$$(date +%s); \
  $(ECO1_RUN) $(2) > $(ECO1_PNR)/$(1).log 2>&1; status=$$?; \
  grep -E '^(eco|route|finish|timing):' $(ECO1_PNR)/$(1).log; \
  test $$status -eq 0 || tail -n 25 $(ECO1_PNR)/$(1).log; \
  echo "eco: $(1) took $$(( $$(date +%s) - start )) s, exit $$status"; exit $$status

eco1-place: $(ECO1_PNR)/eco_place.odb
eco1-route: $(ECO1_PNR)/5_route.odb
eco1-finish: $(ECO1_PNR)/final.odb $(ECO1_PNR)/final.gds $(ECO1_PNR)/routed.png
eco1: eco1-finish

$(ECO1_PNR)/eco_place.odb: $(ECO1_PNR)/eco_edits.tcl $(PNR_DIR)/final.odb $(PNR_FLOW)/eco_place.tcl \
    $(PNR_FLOW)/eco_procs.tcl $(PNR_LATE_COMMON)
	@$(call eco1_stage,eco_place,$(PNR_FLOW)/eco_place.tcl)

$(ECO1_PNR)/5_route.odb: $(ECO1_PNR)/eco_place.odb $(PNR_FLOW)/eco_route.tcl $(PNR_LATE_COMMON)
	@$(call eco1_stage,eco_route,$(PNR_FLOW)/eco_route.tcl)

# Fill and outputs as the base flow makes them
$(ECO1_PNR)/final.odb: $(ECO1_PNR)/5_route.odb $(PNR_FLOW)/finish.tcl $(PNR_LATE_COMMON)
	@$(call eco1_stage,6_finish,$(PNR_FLOW)/finish.tcl)

$(ECO1_PNR)/routed.png: $(ECO1_PNR)/final.odb $(PNR_FLOW)/final_picture.tcl $(PNR_FLOW)/views.tcl
	@echo "eco: picture, log in $(ECO1_PNR)/final_picture.log"
	@$(PNR_ENV) RESULTS_DIR=$(ECO1_PNR) QT_QPA_PLATFORM=offscreen $(PNR_VIEWER) -threads $(PNR_THREADS) -exit -no_init \
	  -gui $(PNR_FLOW)/final_picture.tcl > $(ECO1_PNR)/final_picture.log 2>&1 || { tail -n 20 $(ECO1_PNR)/final_picture.log; exit 1; }

$(ECO1_PNR)/final.gds: $(ECO1_PNR)/final.odb $(PNR_FLOW)/gds_merge.py
	@echo "eco: GDS, log in $(ECO1_PNR)/7_gds.log"
	@$(PNR_GDS_TOOL) -b -zz -r $(PNR_FLOW)/gds_merge.py \
	  -rd def_file=$(ECO1_PNR)/final.def -rd tech_file=$(PNR_LAYOUT_TECH) \
	  -rd lef_files="$(PNR_PLATFORM)/lef/sg13g2_tech.lef $(ECO_LEF_VIEWS)" \
	  -rd gds_files="$(PNR_KIT_GDS)" -rd out_file=$@ > $(ECO1_PNR)/7_gds.log 2>&1 \
	  || { tail -n 20 $(ECO1_PNR)/7_gds.log; exit 1; }
	@tail -n 1 $(ECO1_PNR)/7_gds.log
