# Clock tree, routing and finishing rules: laypnr runs the stages, OpenROAD
# draws and KLayout streams the GDS. Include after pnr.mk, whose variables
# these rules share.

PNR_GDS_TOOL ?= klayout
PNR_LAYOUT_TECH ?= $(PNR_PLATFORM)/sg13g2.lyt
PNR_KIT_GDS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds

# laypnr's tree builder copies clock gates where it can prove the copies.
# The gates hold the scan chains' test enable, so they stay single.
# It also aims its leaves at the libraries' slew; -load_ratio
# 0.9 eases that aim by half (92.5 to 139 ps at the registers). At 7.5 ns the
# builder otherwise built the leaves of buf_8 cells, and the trees took
# 14.93 mW at full load (typical) in run 35 against 11.47 mW in run 37 with
# the eased aim, which meets the 133 MHz grade's power targets.
PNR_CTS_OPTIONS ?= -no_gate_clones -load_ratio 0.9

# Setup repair after the tree and on the new global routes may size any
# cell and take out buffers. The global-route stage's -few_cells left a miss
# of 0.29 ns untouched after the tree.
PNR_SETUP_REPAIR_OPTIONS ?=

# laypnr's detailed router stops early once this file exists, with the
# violations of the last pass kept, so a route that stalls can be read.
PNR_ROUTE_STOP = $(PNR_DIR)/stop_route
PNR_DETAIL_OPTIONS ?= -droute_end_iter 64 -drc_report_iter_step 5 -droute_stop_file $(PNR_ROUTE_STOP)

PNR_SHIFT_SDC ?= constraints/shift.sdc

PNR_LATE_ENV = $(PNR_ENV) SHIFT_SDC_FILE=$(PNR_SHIFT_SDC) CTS_OPTIONS="$(PNR_CTS_OPTIONS)" \
  SETUP_REPAIR_OPTIONS="$(PNR_SETUP_REPAIR_OPTIONS)" DETAIL_OPTIONS="$(PNR_DETAIL_OPTIONS)"
PNR_LATE_RUN = $(PNR_LATE_ENV) $(PNR_EXE) -threads $(PNR_THREADS) -exit -no_init

# This file holds the stages' tool options, so a change to it redoes them
PNR_LATE_COMMON = $(PNR_FLOW)/route_procs.tcl $(PNR_FLOW)/settings.tcl $(PNR_FLOW)/views.tcl \
  $(PNR_FLOW)/timing_report.tcl $(PNR_SDC) $(PNR_REPORT_SDC) $(PNR_SHIFT_SDC) tools/route.mk

.PHONY: cts route timing-eco finish gds skew

cts: $(PNR_DIR)/4_cts.odb
route: $(PNR_DIR)/5_route.odb
timing-eco: $(PNR_DIR)/5_eco.odb
finish: $(PNR_DIR)/final.odb $(PNR_DIR)/routed.png
gds: $(PNR_DIR)/final.gds

$(PNR_DIR)/4_cts.odb: $(PNR_DIR)/3_grt.odb $(PNR_FLOW)/cts.tcl $(PNR_FLOW)/bank_clocks.tcl $(PNR_FLOW)/gate_skew.tcl $(PNR_LATE_COMMON)
	@$(call pnr_stage,4_cts,$(PNR_LATE_RUN) $(PNR_FLOW)/cts.tcl)

$(PNR_DIR)/5_route.odb: $(PNR_DIR)/4_cts.odb $(PNR_FLOW)/route.tcl $(PNR_FLOW)/grt_layers.tcl \
    $(PNR_FLOW)/congestion_dump.tcl $(PNR_LATE_COMMON)
	@rm -f $(PNR_ROUTE_STOP)
	@$(call pnr_stage,5_route,$(PNR_LATE_RUN) $(PNR_FLOW)/route.tcl)

# The timing ECO repairs what the extracted wires still fail and routes
# the changed nets again (flow/timing_eco.tcl)
$(PNR_DIR)/5_eco.odb: $(PNR_DIR)/5_route.odb $(PNR_FLOW)/timing_eco.tcl $(PNR_LATE_COMMON)
	@$(call pnr_stage,5_eco,$(PNR_LATE_RUN) $(PNR_FLOW)/timing_eco.tcl)

$(PNR_DIR)/final.odb: $(PNR_DIR)/5_eco.odb $(PNR_FLOW)/finish.tcl $(PNR_LATE_COMMON)
	@$(call pnr_stage,6_finish,$(PNR_LATE_RUN) $(PNR_FLOW)/finish.tcl)

# OpenROAD draws the routed layout from the DEF
$(PNR_DIR)/routed.png: $(PNR_DIR)/final.odb $(PNR_FLOW)/final_picture.tcl $(PNR_FLOW)/views.tcl
	@$(call pnr_stage,final_picture,$(PNR_VIEW) -gui $(PNR_FLOW)/final_picture.tcl)

# KLayout streams the DEF and replaces each cell and bank by the kit's layout
$(PNR_DIR)/final.gds: $(PNR_DIR)/final.odb $(PNR_FLOW)/gds_merge.py
	@$(call pnr_stage,7_gds,$(PNR_GDS_TOOL) -b -zz -r $(PNR_FLOW)/gds_merge.py \
	  -rd def_file=$(PNR_DIR)/final.def -rd tech_file=$(PNR_LAYOUT_TECH) \
	  -rd lef_files="$(PNR_PLATFORM)/lef/sg13g2_tech.lef $(PNR_PLATFORM)/lef/sg13g2_stdcell.lef \
	    $(PNR_PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(PNR_PLATFORM)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef" \
	  -rd gds_files="$(PNR_KIT_GDS)" -rd out_file=$@)

# The skew check reads the saved tree, prints each verdict and exits with 1
# on any miss. SKEW_DB picks the stage, the tree's own by default.
SKEW_DB ?= $(PNR_DIR)/4_cts.odb
SKEW_LIMIT ?= 0.3
SKEW_LOG = $(PNR_DIR)/skew_$(basename $(notdir $(SKEW_DB))).log
skew: $(SKEW_DB) $(PNR_FLOW)/skew.tcl
	@echo "skew: $(SKEW_DB), log in $(SKEW_LOG)"
	@$(PNR_ENV) SKEW_DB=$(SKEW_DB) SKEW_LIMIT=$(SKEW_LIMIT) $(PNR_EXE) -threads $(PNR_THREADS) -exit -no_init \
	  $(PNR_FLOW)/skew.tcl > $(SKEW_LOG) 2>&1; status=$$?; \
	  grep -E '^(skew|pass|FAIL|trunk|bank):' $(SKEW_LOG); \
	  test $$status -eq 0 || { grep -q '^FAIL' $(SKEW_LOG) || tail -n 20 $(SKEW_LOG); \
	    echo "skew: FAILED"; exit 1; }

# The ECO routes its changed nets without timing. With timing, laypnr's
# router also reroutes nets by their slack, which moved 158 untouched nets
# (23 of them clock nets) beside the 75 that ECO 1 changed; without it 58
# moved (6 clock nets).
PNR_ECO_DETAIL_OPTIONS ?= $(PNR_DETAIL_OPTIONS) -no_timing

# Timing study of a routed database at a core period of its own: every
# failing endpoint's worst path, sorted into path classes, and the worst
# path of each of the three worst classes stage by stage
# (flow/timing_study.tcl, scripts/timing_classes.py). STUDY_DB names the
# database, by default this layout's.
STUDY_DB ?= $(PNR_DIR)/final.odb
STUDY_PERIOD_NS ?= 7.5
STUDY_DIR ?= build/study
STUDY_ENV = $(PNR_LATE_ENV) CORE_PERIOD_NS=$(STUDY_PERIOD_NS) STUDY_DB=$(STUDY_DB) STUDY_OUT=$(STUDY_DIR)
.PHONY: timing-study
timing-study: $(STUDY_DB) $(PNR_FLOW)/timing_study.tcl scripts/timing_classes.py $(PNR_LATE_COMMON)
	@mkdir -p $(STUDY_DIR)
	@echo "timing-study: $(STUDY_DB) at $(STUDY_PERIOD_NS) ns, log in $(STUDY_DIR)/ends.log"
	@$(STUDY_ENV) $(PNR_EXE) -threads $(PNR_THREADS) -exit -no_init $(PNR_FLOW)/timing_study.tcl \
	  > $(STUDY_DIR)/ends.log 2>&1 || { tail -n 20 $(STUDY_DIR)/ends.log; echo "timing-study: FAILED"; exit 1; }
	@grep '^study:' $(STUDY_DIR)/ends.log
	python3 scripts/timing_classes.py $(STUDY_DIR)/ends.tsv --output $(STUDY_DIR)/classes.rpt \
	  --worst $(STUDY_DIR)/worst_paths.txt
	@$(STUDY_ENV) STUDY_PATHS=$(STUDY_DIR)/worst_paths.txt $(PNR_EXE) -threads $(PNR_THREADS) -exit -no_init \
	  $(PNR_FLOW)/timing_study.tcl > $(STUDY_DIR)/paths.log 2>&1 \
	  || { tail -n 20 $(STUDY_DIR)/paths.log; echo "timing-study: FAILED"; exit 1; }
	@echo "timing-study: classes in $(STUDY_DIR)/classes.rpt, worst paths in $(STUDY_DIR)/paths.rpt"

# Clock-tree statistics of a routed database (flow/clock_tree_stats.tcl):
# buffers by cell, clock nets, routed clock wire and sinks, for comparing
# the trees of two layouts
STATS_DB ?= $(PNR_DIR)/final.odb
STATS_OUT ?= $(PNR_DIR)/clock_tree_stats.txt
.PHONY: clock-tree-stats
clock-tree-stats: $(STATS_DB) $(PNR_FLOW)/clock_tree_stats.tcl
	@$(PNR_ENV) STATS_DB=$(STATS_DB) STATS_OUT=$(STATS_OUT) $(PNR_EXE) -threads $(PNR_THREADS) -exit -no_init \
	  $(PNR_FLOW)/clock_tree_stats.tcl > $(STATS_OUT).log 2>&1 || { tail -n 20 $(STATS_OUT).log; exit 1; }
	@cat $(STATS_OUT)
