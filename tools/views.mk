# Hand-off views of the routed block: laypnr writes them from the finished
# database and reads the timing views back, and a Python check compares the
# pins. Include after route.mk, whose variables these rules share.

VIEWS_DB ?= $(PNR_DIR)/final.odb
VIEWS_DIR = $(PNR_DIR)/views
VIEWS_TOP ?= wainscot_trs
VIEWS_CLOCKS ?= core_clk fabric_clk
VIEWS_SUPPLY_LAYER ?= TopMetal1
VIEWS_CORNERS = slow fast
VIEWS_MODES = func shift

VIEWS_LEF = $(VIEWS_DIR)/$(VIEWS_TOP).lef
VIEWS_LIBS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(VIEWS_TOP)_$(corner).lib)
VIEWS_NETLIST = $(VIEWS_DIR)/$(VIEWS_TOP).v
VIEWS_PG_NETLIST = $(VIEWS_DIR)/$(VIEWS_TOP)_pg.v
VIEWS_NETLISTS = $(VIEWS_NETLIST) $(VIEWS_PG_NETLIST)
VIEWS_SPEF = $(VIEWS_DIR)/$(VIEWS_TOP).spef
VIEWS_SDCS = $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(VIEWS_TOP)_$(mode).sdc)
VIEWS_GDS = $(VIEWS_DIR)/$(VIEWS_TOP).gds
VIEWS_LIBERTY_PINS = $(VIEWS_DIR)/liberty_pins.txt
VIEWS_REPLAY = $(VIEWS_DIR)/replay.txt

# The timing views read the functional constraints without the driving
# cell, because write_timing_model has been known to count the driver's delay
# into every arc (25 ps). laypnr 0.25.0 wrote the same slow view either way on
# this block. The copy sits beside a copy of the port groups that it sources.
VIEWS_TIMING_SDC = $(VIEWS_DIR)/timing_sdc/$(notdir $(PNR_REPORT_SDC))
VIEWS_PORTS = $(dir $(PNR_REPORT_SDC))ports.tcl

VIEWS_CHECK = python3 scripts/check_views.py --top $(VIEWS_TOP) --clocks $(VIEWS_CLOCKS) \
  --supply-layer $(VIEWS_SUPPLY_LAYER) --libraries $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TOP)_$(corner)) \
  --netlist $(VIEWS_NETLIST) --liberty-pins $(VIEWS_LIBERTY_PINS)

# Run a view's session, then check its log and files, and remove the files
# on any fault so that the next run writes them again
# $(1) session name, $(2) variables of the session, $(3) script, $(4) files
views_session = rm -f $(4); mkdir -p $(VIEWS_DIR); \
  ( $(call pnr_stage,views/$(1),env VIEWS_DB=$(VIEWS_DB) $(2) $(PNR_RUN) $(PNR_FLOW)/$(3)) ) || { rm -f $(4); exit 1; }; \
  $(call views_written,$(PNR_DIR)/views/$(1).log,$(4))

# Print each file with its size, and fail on an error in the log or on a
# file that is missing or empty
# $(1) log, $(2) files
views_written = status=0; \
  if grep -E '^(\[ERROR|Error)' $(1); then echo "views: $(1) holds errors"; status=1; fi; \
  for file in $(2); do \
    if test -s $$file; then echo "views: wrote $$file, $$(stat -c %s $$file) bytes"; \
    else echo "views: $$file is missing or empty"; status=1; fi; \
  done; \
  test $$status -eq 0 || { rm -f $(2); echo "views: FAILED"; exit 1; }

.PHONY: views view-lef view-lib-slow view-lib-fast view-netlist view-spef view-sdc view-gds \
  view-check view-check-negative

views: view-lef view-lib-slow view-lib-fast view-netlist view-spef view-sdc view-gds view-check
	@echo "views: all written to $(VIEWS_DIR)"

view-lef: $(VIEWS_LEF)
view-lib-slow: $(VIEWS_DIR)/$(VIEWS_TOP)_slow.lib
view-lib-fast: $(VIEWS_DIR)/$(VIEWS_TOP)_fast.lib
view-netlist: $(VIEWS_NETLISTS)
view-spef: $(VIEWS_SPEF)
view-sdc: $(VIEWS_SDCS)
view-gds: $(VIEWS_GDS)

$(VIEWS_LEF): $(VIEWS_DB) $(PNR_FLOW)/handoff_lef.tcl $(PNR_FLOW)/settings.tcl
	@$(call views_session,lef,VIEW_FILE=$@,handoff_lef.tcl,$@)

$(VIEWS_NETLISTS) &: $(VIEWS_DB) $(PNR_FLOW)/handoff_netlist.tcl $(PNR_FLOW)/settings.tcl
	@$(call views_session,netlist,VIEW_FILE=$(VIEWS_NETLIST) VIEW_PG_FILE=$(VIEWS_PG_NETLIST),handoff_netlist.tcl,$(VIEWS_NETLISTS))

$(VIEWS_SPEF): $(VIEWS_DB) $(PNR_FLOW)/handoff_spef.tcl $(PNR_FLOW)/settings.tcl
	@$(call views_session,spef,VIEW_FILE=$@,handoff_spef.tcl,$@)

# Drop the driving cell from a copy of the functional constraints
# Exactly one line must go, so that a change to the original is noticed.
$(VIEWS_TIMING_SDC): $(PNR_REPORT_SDC) $(VIEWS_PORTS)
	@mkdir -p $(@D)
	@cp $(VIEWS_PORTS) $(@D)/
	@grep -v '^set_driving_cell ' $(PNR_REPORT_SDC) > $@; \
	  dropped=$$(( $$(wc -l < $(PNR_REPORT_SDC)) - $$(wc -l < $@) )); \
	  test $$dropped -eq 1 || { echo "views: $$dropped lines of set_driving_cell in $(PNR_REPORT_SDC), not 1"; \
	    rm -f $@; exit 1; }; \
	  echo "views: wrote $@ without the driving cell"

# Each corner's view is written in a session that loads that corner alone
$(VIEWS_LIBS): $(VIEWS_DIR)/$(VIEWS_TOP)_%.lib: $(VIEWS_DB) $(VIEWS_TIMING_SDC) $(PNR_FLOW)/handoff_timing.tcl \
    $(PNR_FLOW)/settings.tcl $(PNR_FLOW)/views.tcl
	@$(call views_session,lib_$*,VIEW_CORNER=$* VIEW_SDC_FILE=$(VIEWS_TIMING_SDC) VIEW_FILE=$@,handoff_timing.tcl,$@)

$(VIEWS_DIR)/$(VIEWS_TOP)_func.sdc: $(VIEWS_DB) $(PNR_REPORT_SDC) $(VIEWS_PORTS) $(PNR_FLOW)/handoff_sdc.tcl \
    $(PNR_FLOW)/route_procs.tcl $(PNR_FLOW)/settings.tcl $(PNR_FLOW)/views.tcl
	@$(call views_session,sdc_func,VIEW_SDC_FILE=$(PNR_REPORT_SDC) VIEW_FILE=$@,handoff_sdc.tcl,$@)

$(VIEWS_DIR)/$(VIEWS_TOP)_shift.sdc: $(VIEWS_DB) $(PNR_SHIFT_SDC) $(VIEWS_PORTS) $(PNR_FLOW)/handoff_sdc.tcl \
    $(PNR_FLOW)/route_procs.tcl $(PNR_FLOW)/settings.tcl $(PNR_FLOW)/views.tcl
	@$(call views_session,sdc_shift,VIEW_SDC_FILE=$(PNR_SHIFT_SDC) VIEW_FILE=$@,handoff_sdc.tcl,$@)

# The GDS is the one that route.mk streams
$(VIEWS_GDS): $(PNR_DIR)/final.gds
	@mkdir -p $(@D)
	@cp -p $< $@; $(call views_written,$(PNR_DIR)/7_gds.log,$@)

$(VIEWS_LIBERTY_PINS): $(VIEWS_LIBS) $(PNR_FLOW)/handoff_readback.tcl $(PNR_FLOW)/settings.tcl
	@$(call views_session,readback,VIEW_LIBERTY_FILES="$(VIEWS_LIBS)" VIEW_FILE=$@,handoff_readback.tcl,$@)

# Time the netlist view on the SPEF and functional SDC views, which stops
# on any driver that the SPEF leaves out
$(VIEWS_REPLAY): $(VIEWS_NETLIST) $(VIEWS_SPEF) $(VIEWS_DIR)/$(VIEWS_TOP)_func.sdc $(PNR_FLOW)/handoff_replay.tcl \
    $(PNR_FLOW)/libraries.tcl $(PNR_FLOW)/settings.tcl $(PNR_FLOW)/views.tcl
	@$(call views_session,replay,VIEW_NETLIST=$(VIEWS_NETLIST) VIEW_SPEF=$(VIEWS_SPEF) \
	  VIEW_SDC_FILE=$(VIEWS_DIR)/$(VIEWS_TOP)_func.sdc VIEW_FILE=$@,handoff_replay.tcl,$@)

# The check prints every verdict and exits with 1 on any miss
view-check: $(VIEWS_LEF) $(VIEWS_NETLIST) $(VIEWS_LIBERTY_PINS) $(VIEWS_REPLAY) scripts/check_views.py
	@echo "view-check: log in $(VIEWS_DIR)/check.log"
	@$(VIEWS_CHECK) --lef $(VIEWS_LEF) > $(VIEWS_DIR)/check.log 2>&1; status=$$?; \
	  cat $(VIEWS_DIR)/check.log $(VIEWS_REPLAY); test $$status -eq 0 || { echo "view-check: FAILED"; exit 1; }

# Show that the check fails on an abstract that lacks one scan pin
VIEWS_DROPPED_PIN ?= scan_out[7]
view-check-negative: $(VIEWS_LEF) $(VIEWS_NETLIST) $(VIEWS_LIBERTY_PINS) scripts/check_views.py
	@mkdir -p $(VIEWS_DIR)/negative
	@awk -v pin='$(VIEWS_DROPPED_PIN)' '$$1 == "PIN" && $$2 == pin {skip = 1} !skip {print} \
	  skip && $$1 == "END" && $$2 == pin {skip = 0}' $(VIEWS_LEF) > $(VIEWS_DIR)/negative/$(VIEWS_TOP).lef
	@echo "view-check-negative: $(VIEWS_DROPPED_PIN) taken out of a copy of the abstract," \
	  "log in $(VIEWS_DIR)/negative/check.log"
	@$(VIEWS_CHECK) --lef $(VIEWS_DIR)/negative/$(VIEWS_TOP).lef > $(VIEWS_DIR)/negative/check.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|check):' $(VIEWS_DIR)/negative/check.log; \
	  if test $$status -eq 1 && grep -F '$(VIEWS_DROPPED_PIN)' $(VIEWS_DIR)/negative/check.log | grep -q '^FAIL: lef_pins'; \
	  then echo "view-check-negative: the check failed on the missing pin, as it must"; \
	  else echo "view-check-negative: FAILED, the check gave exit $$status"; exit 1; fi
