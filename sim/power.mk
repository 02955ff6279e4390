# Power from testbench activity

POWER_DIR ?= build/power
POWER_THREADS ?= 4
POWER_TOOL ?= openroad
POWER_RUNS := workload half_width idle
YOSYS ?= yosys

# Activity comes from the routed netlist, or with POWER_ACTIVITY=rtl from the
# RTL's registers, clock gates and banks, propagated through the logic
POWER_ACTIVITY ?= gate
ifeq ($(filter gate rtl,$(POWER_ACTIVITY)),)
$(error POWER_ACTIVITY must be gate or rtl, not $(POWER_ACTIVITY))
endif
POWER_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_LIBERTY = $(POWER_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(POWER_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
  $(POWER_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
GATED_SHARE_NETLISTS ?= build/synth/wainscot_trs.v $(PNR_DIR)/final.v

# Power is measured on the routed design with its extracted wires, or with
# POWER_STAGE=3_grt on the placement's wire estimate
POWER_STAGE ?= final
POWER_WIRES = $(if $(filter final,$(POWER_STAGE)),extracted,placement)
POWER_NETLIST = $(PNR_DIR)/$(POWER_STAGE).v
# Each speed grade is measured at its own period: the testbench runs at
# SIM_PERIOD_NS and the power session times the clock at POWER_PERIOD_NS,
# whatever the period at which the layout was built
POWER_GRADE ?= 133
POWER_PERIOD_NS ?= $(SIM_PERIOD_NS)
POWER_ENV = env PLATFORM_DIR=$(PNR_PLATFORM) PDK_ROOT=$(PDK_ROOT) NUM_CORES=$(POWER_THREADS) \
  CORE_PERIOD_NS=$(POWER_PERIOD_NS) POWER_GRADE=$(POWER_GRADE)

.PHONY: activity power-grade gated-share

# Gate-level activity
POWER_NETLIST_TOP := wtrs_netlist_activity
POWER_SAIFS := $(POWER_RUNS:%=$(POWER_DIR)/%.saif)
POWER_PIN_SAIFS := $(POWER_RUNS:%=$(POWER_DIR)/%.pins.saif)
POWER_CELL_LIBERTY = $(POWER_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# Cell models from the Liberty file
# The build folder holds them, as no kit file is copied into the project.
# Liberty gives the clock gates no function, so they are skipped here and
# come from the project's model.
$(POWER_DIR)/cells.v: $(POWER_CELL_LIBERTY)
	@mkdir -p $(POWER_DIR)
	@$(YOSYS) -q -l $(POWER_DIR)/cells.log \
	  -p "read_liberty -ignore_miss_func $(POWER_CELL_LIBERTY); write_verilog -noattr $@" \
	  || { rm -f $@; tail -n 20 $(POWER_DIR)/cells.log; exit 1; }
	@echo "activity: $$(grep -c '^module' $@) cell models from $(notdir $(POWER_CELL_LIBERTY))"

# List the netlist, its models and the testbench
$(POWER_DIR)/netlist.f: $(POWER_DIR)/cells.v $(POWER_NETLIST) $(SIM_MODELS) $(BENCH_FILES) \
    sim/netlist_activity.sv design.json
	@printf '%s\n' +define+FUNCTIONAL $(POWER_DIR)/cells.v $(SIM_MODELS) $(POWER_NETLIST) \
	  $(BENCH_FILES) sim/netlist_activity.sv > $@

# The simulator's rules write RUN.saif and RUN.window

# Write the activity of every net onto the pins that it connects
$(POWER_PIN_SAIFS): $(POWER_DIR)/%.pins.saif: $(POWER_DIR)/%.saif $(POWER_NETLIST) scripts/saif_pins.py
	@read from to < $(POWER_DIR)/$*.window \
	  && python3 scripts/saif_pins.py $< --netlist $(POWER_NETLIST) --scope $(POWER_NETLIST_TOP)/bench/dut \
	    --from-ns $$from --to-ns $$to --output $@ || { rm -f $@ $@.pins; exit 1; }

# RTL activity
POWER_SCOPE := wtrs_activity_trace.bench.dut
POWER_BIN := $(POWER_DIR)/obj/Vwtrs_activity_trace
POWER_VCDS := $(POWER_RUNS:%=$(POWER_DIR)/%.vcd)
POWER_FLAT := $(POWER_RUNS:%=$(POWER_DIR)/%.flat.vcd)

# Unpacked arrays and wide words are traced whole, so that every register
# the netlist keeps finds its bits in the dump. Packed structs stay flat
# vectors, which is how synthesis names their bits.
POWER_TRACE_FLAGS := --trace-vcd --trace-max-array 65536 --trace-max-width 65536

$(POWER_BIN): $(BENCH_SOURCES) sim/activity_trace.sv design.json
	@mkdir -p $(POWER_DIR)
	@echo "activity: building the traced testbench, log in $(POWER_DIR)/build.log"
	@$(VERILATOR) --binary --timing -j $(POWER_THREADS) -Wno-fatal -Wno-lint -Wno-style $(POWER_TRACE_FLAGS) \
	  -DFUNCTIONAL --top-module wtrs_activity_trace -Mdir $(POWER_DIR)/obj \
	  $(BENCH_SOURCES) sim/activity_trace.sv > $(POWER_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(POWER_DIR)/build.log; exit 1; }

# A plain run prints the window, and a second run dumps exactly that window
$(POWER_VCDS): $(POWER_DIR)/%.vcd: $(POWER_BIN)
	@echo "activity: $*, plain run, log in $(POWER_DIR)/$*.log"
	@$(POWER_BIN) +test=$* +period_ns=$(SIM_PERIOD_NS) > $(POWER_DIR)/$*.log 2>&1; status=$$?; \
	  grep -q '^BENCH PASS' $(POWER_DIR)/$*.log && test $$status -eq 0 \
	  || { tail -n 20 $(POWER_DIR)/$*.log; echo "activity: $* did not pass"; exit 1; }
	@from=$$(awk '$$1 == "FIGURE" && $$2 == "power_start_ns" { print $$3 }' $(POWER_DIR)/$*.log); \
	  to=$$(awk '$$1 == "FIGURE" && $$2 == "power_end_ns" { print $$3 }' $(POWER_DIR)/$*.log); \
	  test -n "$$from" -a -n "$$to" || { echo "activity: $* printed no power window"; exit 1; }; \
	  echo "activity: $* from $$from ns to $$to ns into $@, log in $(POWER_DIR)/$*_dump.log"; \
	  start=$$(date +%s); \
	  $(POWER_BIN) +test=$* +from_ns=$$from +to_ns=$$to +activity=$@.part +period_ns=$(SIM_PERIOD_NS) \
	    > $(POWER_DIR)/$*_dump.log 2>&1; status=$$?; \
	  test $$status -eq 0 && grep -q '^activity: window closed' $(POWER_DIR)/$*_dump.log \
	    || { tail -n 20 $(POWER_DIR)/$*_dump.log; rm -f $@.part; exit 1; }; \
	  mv $@.part $@; echo "activity: $* dumped in $$(( $$(date +%s) - start )) s"

# Rename the dump to the pins of the measured netlist
$(POWER_FLAT): $(POWER_DIR)/%.flat.vcd: $(POWER_DIR)/%.vcd $(PNR_DIR)/$(POWER_STAGE).odb scripts/flatten_vcd.py
	@python3 scripts/flatten_vcd.py $< --netlist $(POWER_NETLIST) --scope $(POWER_SCOPE) \
	  $(addprefix --liberty ,$(POWER_LIBERTY)) --output $@ || { rm -f $@ $@.pins; exit 1; }

# The loads run side by side, each on one thread
POWER_ACTIVITY_FILES = $(if $(filter gate,$(POWER_ACTIVITY)),$(POWER_PIN_SAIFS),$(POWER_FLAT))
POWER_FORMAT = $(if $(filter gate,$(POWER_ACTIVITY)),saif,vcd)
# The layout is brought up to date first, so that the netlist simulated is
# the one measured
activity: $(PNR_DIR)/$(POWER_STAGE).odb
	@echo "activity: $(POWER_ACTIVITY) level, $(POWER_RUNS), into $(POWER_DIR)"
	@$(MAKE) --no-print-directory -j $(POWER_THREADS) $(POWER_ACTIVITY_FILES)

# Check the share of flip-flops behind clock gates in each netlist
gated_share_check = gated_failed=0; for netlist in $(GATED_SHARE_NETLISTS); do \
  log=$(POWER_DIR)/gated_share_$$(basename $$netlist .v).log; \
  $(POWER_ENV) NETLIST=$$netlist $(POWER_TOOL) -threads $(POWER_THREADS) -exit -no_init \
    flow/gated_share.tcl > $$log 2>&1 || gated_failed=1; \
  grep '^gated_share:' $$log || tail -n 5 $$log; \
  done; test $$gated_failed -eq 0

# List the estimator's cells, with the unnamed logic that feeds them
$(POWER_DIR)/estimator_cells.txt: $(PNR_DIR)/$(POWER_STAGE).odb scripts/unit_cells.py scripts/flatten_vcd.py
	@mkdir -p $(POWER_DIR)
	@python3 scripts/unit_cells.py --netlist $(POWER_NETLIST) --unit u_estimator \
	  $(addprefix --liberty ,$(POWER_LIBERTY)) --output $@ --map $(POWER_DIR)/unit_map.txt || { rm -f $@; exit 1; }

# The tables are measured on every call, because a missed limit must fail again.
# Each corner runs in a session of its own.
POWER_CORNERS ?= typ slow
POWER_PENDING_FILE ?= signoff/pending
power-grade: activity $(POWER_DIR)/estimator_cells.txt $(PNR_DIR)/$(POWER_STAGE).odb flow/power.tcl \
    flow/power_breakdown.tcl flow/gated_share.tcl
	@failed=0; for corner in $(POWER_CORNERS); do \
	  log=$(POWER_DIR)/power_$$corner.log; \
	  echo "power: $(PNR_DIR)/$(POWER_STAGE).def, $$corner corner, $(POWER_WIRES) wires, $(POWER_ACTIVITY)-level activity, log in $$log"; \
	  start=$$(date +%s); \
	  $(POWER_ENV) DEF_FILE=$(PNR_DIR)/$(POWER_STAGE).def POWER_WIRES=$(POWER_WIRES) POWER_CORNER=$$corner \
	    SDC_FILE=$(PNR_REPORT_SDC) ACTIVITY_DIR=$(POWER_DIR) ACTIVITY_FORMAT=$(POWER_FORMAT) \
	    ESTIMATOR_CELLS=$(POWER_DIR)/estimator_cells.txt POWER_UNIT_MAP=$(POWER_DIR)/unit_map.txt POWER_PENDING=$(POWER_PENDING_FILE) \
	    POWER_REPORT=$(POWER_DIR)/power_$$corner.rpt POWER_SPEF=$(POWER_DIR)/$(POWER_STAGE)_$$corner.spef \
	    $(POWER_TOOL) -threads $(POWER_THREADS) -exit -no_init flow/power.tcl > $$log 2>&1; \
	  status=$$?; \
	  grep -E '^(power:|corner |load |full |half |idle |pass |over |FAIL )' $$log; \
	  test $$status -eq 0 || grep -q '^power: FAIL: limits missed' $$log || tail -n 5 $$log; \
	  echo "power: $$corner corner took $$(( $$(date +%s) - start )) s, exit $$status"; \
	  test $$status -eq 0 || failed=1; \
	  done; \
	  { $(gated_share_check); } && test $$failed -eq 0

gated-share: flow/gated_share.tcl
	@mkdir -p $(POWER_DIR)
	@$(gated_share_check)
