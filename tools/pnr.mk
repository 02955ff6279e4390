# Place and route rules: laypnr runs the stages, OpenROAD draws and checks

PNR_EXE ?= laypnr
PNR_VIEWER ?= openroad
PNR_THREADS ?= 8
PNR_DIR ?= build/pnr
PNR_FLOW := flow
PNR_NETLIST ?= build/synth/wainscot_trs.v
PNR_SDC ?= constraints/flow.sdc
PNR_REPORT_SDC ?= constraints/func.sdc
PNR_PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2

# laypnr's global route gives up the real tracks when its first rounds stall
# (GRT-9013) and puts TopMetal1's in step with the straps. That took a tenth
# of TopMetal1 over the banks and ended at an overflow of 184, where the same
# placement on the real tracks reached 13, so the tracks are kept.
PNR_ROUTE_OPTIONS ?= -keep_to_tracks

# laypnr's setup repair after global route resizes every cell it can for
# slack beyond the target. -few_cells keeps it to the cells of failing paths.
PNR_REPAIR_OPTIONS ?= -few_cells

# laypnr's placer draws its random choices from a seed, 1 unless PNR_SEED
# names another. Runs on a few seeds show whether a layout figure holds or
# was drawn by luck.
PNR_SEED ?=
PNR_PLACE_OPTIONS ?= $(if $(PNR_SEED),-random_seed $(PNR_SEED))

# Each stage script reads its inputs from these variables
PNR_ENV = env RESULTS_DIR=$(PNR_DIR) NUM_CORES=$(PNR_THREADS) PNR_NETLIST=$(PNR_NETLIST) \
  SDC_FILE=$(PNR_SDC) REPORT_SDC_FILE=$(PNR_REPORT_SDC) PLATFORM_DIR=$(PNR_PLATFORM) \
  PDK_ROOT=$(PDK_ROOT) ROUTE_OPTIONS="$(PNR_ROUTE_OPTIONS)" \
  REPAIR_OPTIONS="$(PNR_REPAIR_OPTIONS)" PLACE_OPTIONS="$(PNR_PLACE_OPTIONS)"
PNR_RUN = $(PNR_ENV) $(PNR_EXE) -threads $(PNR_THREADS) -exit -no_init
PNR_VIEW = $(PNR_ENV) QT_QPA_PLATFORM=offscreen $(PNR_VIEWER) -threads $(PNR_THREADS) -exit -no_init

# Run a stage with its log in the build folder, and show the log's end
# $(1) stage name, $(2) command
pnr_stage = echo "pnr: $(1), log in $(PNR_DIR)/$(1).log"; start=$$(date +%s); \
  $(2) > $(PNR_DIR)/$(1).log 2>&1; status=$$?; tail -n 25 $(PNR_DIR)/$(1).log; \
  echo "pnr: $(1) took $$(( $$(date +%s) - start )) s, exit $$status"; exit $$status

.PHONY: floorplan place grt pictures check-floorplan

floorplan: $(PNR_DIR)/1_floorplan.odb
place: $(PNR_DIR)/2_place.odb
grt: $(PNR_DIR)/3_grt.odb
pictures: $(PNR_DIR)/layout.png $(PNR_DIR)/congestion.png

$(PNR_DIR)/1_floorplan.odb: $(PNR_NETLIST) $(PNR_SDC) $(PNR_FLOW)/floorplan.tcl \
    $(PNR_FLOW)/floorplan_procs.tcl $(PNR_FLOW)/pins.tcl $(PNR_FLOW)/pdn.tcl \
    $(PNR_FLOW)/scan_replace.tcl $(PNR_FLOW)/settings.tcl $(PNR_FLOW)/libraries.tcl \
    $(PNR_FLOW)/views.tcl
	@mkdir -p $(PNR_DIR)
	@$(call pnr_stage,1_floorplan,$(PNR_RUN) $(PNR_FLOW)/floorplan.tcl)

$(PNR_DIR)/2_place.odb: $(PNR_DIR)/1_floorplan.odb $(PNR_FLOW)/place.tcl $(PNR_FLOW)/spare_cells.tcl \
    $(PNR_FLOW)/scan_stitch.tcl $(PNR_FLOW)/scan_procs.tcl $(PNR_FLOW)/timing_report.tcl \
    $(PNR_REPORT_SDC)
	@$(call pnr_stage,2_place,$(PNR_RUN) $(PNR_FLOW)/place.tcl)

$(PNR_DIR)/3_grt.odb: $(PNR_DIR)/2_place.odb $(PNR_FLOW)/grt.tcl $(PNR_FLOW)/grt_layers.tcl $(PNR_FLOW)/timing_report.tcl \
    $(PNR_FLOW)/congestion_dump.tcl
	@$(call pnr_stage,3_grt,$(PNR_RUN) $(PNR_FLOW)/grt.tcl)

# OpenROAD draws the layout from the DEF, since laypnr draws no pictures
# and OpenROAD cannot read laypnr's database
$(PNR_DIR)/layout.png: $(PNR_DIR)/3_grt.odb $(PNR_FLOW)/pictures.tcl $(PNR_FLOW)/views.tcl
	@$(call pnr_stage,pictures,$(PNR_VIEW) -gui $(PNR_FLOW)/pictures.tcl)

$(PNR_DIR)/congestion.png: $(PNR_DIR)/3_grt.odb $(PNR_FLOW)/congestion_map.py
	python3 $(PNR_FLOW)/congestion_map.py $(PNR_DIR)/3_grt_usage.txt $@

# The check prints every verdict and exits with 1 on any miss
check-floorplan: $(PNR_DIR)/2_place.odb $(PNR_FLOW)/check_floorplan.tcl $(PNR_FLOW)/views.tcl
	@echo "check-floorplan: $(PNR_DIR)/2_place.def, log in $(PNR_DIR)/check_floorplan.log"
	@$(PNR_ENV) DEF_FILE=$(PNR_DIR)/2_place.def $(PNR_VIEWER) -threads $(PNR_THREADS) -exit -no_init \
	  $(PNR_FLOW)/check_floorplan.tcl > $(PNR_DIR)/check_floorplan.log 2>&1; status=$$?; \
	  grep -E '^(pass|FAIL|check):' $(PNR_DIR)/check_floorplan.log; \
	  test $$status -eq 0 || { grep -q 'checks failed' $(PNR_DIR)/check_floorplan.log \
	    || tail -n 20 $(PNR_DIR)/check_floorplan.log; echo "check-floorplan: FAILED"; exit 1; }
