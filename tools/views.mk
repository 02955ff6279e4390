# Hand-off views of the routed block: laypnr writes them from the finished
# database and reads the timing views back, a Python check compares the pins,
# and OpenROAD times the ports from the views against the block's flat timing.
# Include after route.mk, whose variables these rules share.

VIEWS_DB ?= $(PNR_DIR)/final.odb
VIEWS_DIR ?= $(PNR_DIR)/views
VIEWS_TOP ?= wainscot_trs
VIEWS_CLOCKS ?= core_clk fabric_clk
VIEWS_SUPPLY_LAYER ?= TopMetal1
VIEWS_CORNERS = slow fast
VIEWS_MODES = func shift

VIEWS_LEF = $(VIEWS_DIR)/$(VIEWS_TOP).lef
VIEWS_FUNC_LIBS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(VIEWS_TOP)_$(corner).lib)
VIEWS_SHIFT_LIBS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(VIEWS_TOP)_shift_$(corner).lib)
VIEWS_LIBS = $(VIEWS_FUNC_LIBS) $(VIEWS_SHIFT_LIBS)
VIEWS_NETLIST = $(VIEWS_DIR)/$(VIEWS_TOP).v
VIEWS_PG_NETLIST = $(VIEWS_DIR)/$(VIEWS_TOP)_pg.v
VIEWS_NETLISTS = $(VIEWS_NETLIST) $(VIEWS_PG_NETLIST)
VIEWS_SPEF = $(VIEWS_DIR)/$(VIEWS_TOP).spef
# The functional SDC view of each grade: _func.sdc at the layout's 7.5 ns
# (133 MHz), _func_125.sdc at 8.0 ns (125 MHz)
VIEWS_SDCS = $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(VIEWS_TOP)_$(mode).sdc) $(VIEWS_DIR)/$(VIEWS_TOP)_func_125.sdc
VIEWS_GDS = $(VIEWS_DIR)/$(VIEWS_TOP).gds
VIEWS_LIBERTY_PINS = $(VIEWS_DIR)/liberty_pins.txt
VIEWS_REPLAY = $(VIEWS_DIR)/replay.txt

# The timing views read each mode's constraints without the driving cell,
# because write_timing_model counts the driver's delay into every arc. The
# copies sit beside a copy of the port groups that they source.
VIEWS_TIMING_SDC_DIR = $(VIEWS_DIR)/timing_sdc
VIEWS_PORTS = $(dir $(PNR_REPORT_SDC))ports.tcl

VIEWS_CHECK = python3 scripts/check_views.py --top $(VIEWS_TOP) --clocks $(VIEWS_CLOCKS) \
  --supply-layer $(VIEWS_SUPPLY_LAYER) \
  --libraries $(foreach lib,$(VIEWS_LIBS),$(basename $(notdir $(lib)))) \
  --netlist $(VIEWS_NETLIST) --liberty-pins $(VIEWS_LIBERTY_PINS)

# Run a view's session with its log in the views folder, then check the log
# and files, and remove the files on any fault so that the next run writes
# them again
# $(1) session name, $(2) variables of the session, $(3) command and script, $(4) files
views_run = rm -f $(4); mkdir -p $(VIEWS_DIR); \
  echo "views: $(1), log in $(VIEWS_DIR)/$(1).log"; start=$$(date +%s); \
  env VIEWS_DB=$(VIEWS_DB) $(2) $(3) > $(VIEWS_DIR)/$(1).log 2>&1; status=$$?; \
  tail -n 12 $(VIEWS_DIR)/$(1).log; echo "views: $(1) took $$(( $$(date +%s) - start )) s, exit $$status"; \
  test $$status -eq 0 || { rm -f $(4); echo "views: FAILED"; exit 1; }; \
  $(call views_written,$(VIEWS_DIR)/$(1).log,$(4))
views_session = $(call views_run,$(1),$(2),$(PNR_RUN) $(PNR_FLOW)/$(3),$(4))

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

.PHONY: views view-lef view-lib-slow view-lib-fast view-lib-shift view-netlist view-spef view-sdc view-gds \
  view-check view-check-negative view-check-timing view-check-timing-negative

views: view-lef view-lib-slow view-lib-fast view-lib-shift view-netlist view-spef view-sdc view-gds \
    view-check view-check-timing
	@echo "views: all written to $(VIEWS_DIR)"

view-lef: $(VIEWS_LEF)
view-lib-slow: $(VIEWS_DIR)/$(VIEWS_TOP)_slow.lib
view-lib-fast: $(VIEWS_DIR)/$(VIEWS_TOP)_fast.lib
view-lib-shift: $(VIEWS_SHIFT_LIBS)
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

# Drop the driving cell from a copy of a mode's constraints
# Exactly one line must go, so that a change to the original is noticed.
# $(1) original, $(2) copy
views_drop_driver = mkdir -p $(dir $(2)); cp $(VIEWS_PORTS) $(dir $(2)); \
  grep -v '^set_driving_cell ' $(1) > $(2); \
  dropped=$$(( $$(wc -l < $(1)) - $$(wc -l < $(2)) )); \
  test $$dropped -eq 1 || { echo "views: $$dropped lines of set_driving_cell in $(1), not 1"; rm -f $(2); exit 1; }; \
  echo "views: wrote $(2) without the driving cell"

$(VIEWS_TIMING_SDC_DIR)/func.sdc: $(PNR_REPORT_SDC) $(VIEWS_PORTS)
	@$(call views_drop_driver,$(PNR_REPORT_SDC),$@)

$(VIEWS_TIMING_SDC_DIR)/shift.sdc: $(PNR_SHIFT_SDC) $(VIEWS_PORTS)
	@$(call views_drop_driver,$(PNR_SHIFT_SDC),$@)

# Each view is written in a session that loads one corner alone and reads
# the SPEF view
VIEWS_LIB_INPUTS = $(VIEWS_DB) $(VIEWS_SPEF) $(PNR_FLOW)/handoff_timing.tcl $(PNR_FLOW)/handoff_corner.tcl \
  $(PNR_FLOW)/handoff_annotation.tcl $(PNR_FLOW)/settings.tcl $(PNR_FLOW)/views.tcl

$(VIEWS_FUNC_LIBS): $(VIEWS_DIR)/$(VIEWS_TOP)_%.lib: $(VIEWS_TIMING_SDC_DIR)/func.sdc $(VIEWS_LIB_INPUTS)
	@$(call views_session,lib_func_$*,VIEW_MODE=func VIEW_CORNER=$* VIEW_LIBRARY=$(VIEWS_TOP)_$* \
	  VIEW_SDC_FILE=$< VIEW_SPEF=$(VIEWS_SPEF) VIEW_FILE=$@,handoff_timing.tcl,$@)

$(VIEWS_SHIFT_LIBS): $(VIEWS_DIR)/$(VIEWS_TOP)_shift_%.lib: $(VIEWS_TIMING_SDC_DIR)/shift.sdc $(VIEWS_LIB_INPUTS)
	@$(call views_session,lib_shift_$*,VIEW_MODE=shift VIEW_CORNER=$* VIEW_LIBRARY=$(VIEWS_TOP)_shift_$* \
	  VIEW_SDC_FILE=$< VIEW_SPEF=$(VIEWS_SPEF) VIEW_FILE=$@,handoff_timing.tcl,$@)

# The core clock's period in an SDC view must be its grade's
# $(1) view, $(2) period in ns
views_period = period=$$(awk '$$1 == "create_clock" && /core_clk/ { for (i = 1; i < NF; i++) if ($$i == "-period") print $$(i + 1) }' $(1)); \
  awk -v p="$$period" -v want=$(2) 'BEGIN { exit !(p != "" && p - want < 1e-6 && want - p < 1e-6) }' \
  || { echo "views: FAILED, $(1) gives core_clk a period of '$$period', not $(2) ns"; rm -f $(1); exit 1; }; \
  echo "views: $(1) times core_clk at $$period ns"

$(VIEWS_DIR)/$(VIEWS_TOP)_func.sdc: $(VIEWS_DB) $(PNR_REPORT_SDC) $(VIEWS_PORTS) $(PNR_FLOW)/handoff_sdc.tcl \
    $(PNR_FLOW)/route_procs.tcl $(PNR_FLOW)/settings.tcl $(PNR_FLOW)/views.tcl
	@$(call views_session,sdc_func,CORE_PERIOD_NS=7.5 VIEW_SDC_FILE=$(PNR_REPORT_SDC) VIEW_FILE=$@,handoff_sdc.tcl,$@)
	@$(call views_period,$@,7.5)

$(VIEWS_DIR)/$(VIEWS_TOP)_func_125.sdc: $(VIEWS_DB) $(PNR_REPORT_SDC) $(VIEWS_PORTS) $(PNR_FLOW)/handoff_sdc.tcl \
    $(PNR_FLOW)/route_procs.tcl $(PNR_FLOW)/settings.tcl $(PNR_FLOW)/views.tcl
	@$(call views_session,sdc_func_125,CORE_PERIOD_NS=8.0 VIEW_SDC_FILE=$(PNR_REPORT_SDC) VIEW_FILE=$@,handoff_sdc.tcl,$@)
	@$(call views_period,$@,8.0)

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
    $(PNR_FLOW)/handoff_annotation.tcl $(PNR_FLOW)/libraries.tcl $(PNR_FLOW)/settings.tcl $(PNR_FLOW)/views.tcl
	@$(call views_session,replay,VIEW_NETLIST=$(VIEWS_NETLIST) VIEW_SPEF=$(VIEWS_SPEF) \
	  VIEW_SDC_FILE=$(VIEWS_DIR)/$(VIEWS_TOP)_func.sdc VIEW_FILE=$@,handoff_replay.tcl,$@)

# The check prints every verdict and exits with 1 on any miss
# The pin tables of the integration notes must be those of the abstract
view-check: $(VIEWS_LEF) $(VIEWS_NETLIST) $(VIEWS_LIBERTY_PINS) $(VIEWS_REPLAY) scripts/check_views.py \
    scripts/pin_table.py doc/integration.rst
	@echo "view-check: log in $(VIEWS_DIR)/check.log"
	@$(VIEWS_CHECK) --lef $(VIEWS_LEF) > $(VIEWS_DIR)/check.log 2>&1; status=$$?; \
	  cat $(VIEWS_DIR)/check.log $(VIEWS_REPLAY); \
	  python3 scripts/pin_table.py $(VIEWS_LEF) --doc doc/integration.rst || status=1; \
	  test $$status -eq 0 || { echo "view-check: FAILED"; exit 1; }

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

# Port timing of the views against the block's flat timing
# OpenROAD times the block flat from the netlist and SPEF views with each
# mode's constraints as signed off, and a test top that holds the block as a
# black box from the abstract and the timing view of the same mode and
# corner. The views may read a port up to VIEWS_OPTIMISM looser and
# VIEWS_PESSIMISM tighter than the flat timing. Ports that an exception
# bounds without the clock tree may read tighter by any amount.
# laypnr times a port's wire from an ideal ramp in the views, where the flat
# timing puts the driving cell on the wire. On the long port wires of run 11
# (0.10 to 0.15 pF) that read hold up to 0.018 ns looser, and its min delay of
# an a22oi_1 stage, 0.033 ns below OpenROAD's, read pix_in_valid's hold
# 0.040 ns tighter, hence the limits. Run 17's wire to ahb_haddr[4] carries
# 0.188 pF and read hold 0.0205 ns looser, so the looser limit is 0.025 ns,
# still half the hold uncertainty.
VIEWS_CHECK_DIR = $(VIEWS_DIR)/check
VIEWS_CHECK_CASES = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(mode)_$(corner)))
VIEWS_OPTIMISM ?= 0.025
VIEWS_PESSIMISM ?= 0.050
VIEWS_BOUNDED ?= core_rst_n scan_out*
VIEWS_WRAPPER = $(VIEWS_CHECK_DIR)/top.v
VIEWS_TIMING = python3 scripts/check_view_timing.py
views_mode = $(word 1,$(subst _, ,$(1)))
views_corner = $(word 2,$(subst _, ,$(1)))
views_liberty = $(VIEWS_DIR)/$(VIEWS_TOP)_$(if $(filter shift,$(call views_mode,$(1))),shift_)$(call views_corner,$(1)).lib
views_sdc = $(if $(filter shift,$(call views_mode,$(1))),$(PNR_SHIFT_SDC),$(PNR_REPORT_SDC))

# Keep the flat timing, which make would otherwise take for a passing file
.SECONDARY: $(foreach case,$(VIEWS_CHECK_CASES),$(VIEWS_CHECK_DIR)/flat_$(case).txt)
VIEWS_OPENROAD = $(PNR_ENV) $(PNR_VIEWER) -threads $(PNR_THREADS) -exit -no_init

$(VIEWS_WRAPPER): $(VIEWS_NETLIST) scripts/check_view_timing.py scripts/check_views.py
	@mkdir -p $(@D)
	@$(VIEWS_TIMING) wrapper --netlist $(VIEWS_NETLIST) --top $(VIEWS_TOP) --output $@

$(VIEWS_CHECK_DIR)/flat_%.txt: $(VIEWS_NETLIST) $(VIEWS_SPEF) $(PNR_REPORT_SDC) $(PNR_SHIFT_SDC) $(VIEWS_PORTS) \
    $(PNR_FLOW)/handoff_flat.tcl $(PNR_FLOW)/handoff_ports.tcl $(PNR_FLOW)/handoff_corner.tcl \
    $(PNR_FLOW)/handoff_annotation.tcl $(PNR_FLOW)/settings.tcl $(PNR_FLOW)/views.tcl
	@$(call views_run,check/flat_$*,VIEW_MODE=$(call views_mode,$*) VIEW_CORNER=$(call views_corner,$*) \
	  VIEW_NETLIST=$(VIEWS_NETLIST) VIEW_SPEF=$(VIEWS_SPEF) VIEW_SDC_FILE=$(call views_sdc,$*) VIEW_FILE=$@,\
	  $(VIEWS_OPENROAD) $(PNR_FLOW)/handoff_flat.tcl,$@)

# The test top of a case reads that case's flat timing for the reference
# arrivals of its port budgets
# $(1) case, $(2) Liberty view, $(3) flat timing, $(4) port slacks
views_top = $(call views_run,$(patsubst $(VIEWS_DIR)/%.txt,%,$(4)),VIEW_MODE=$(call views_mode,$(1)) \
  VIEW_CORNER=$(call views_corner,$(1)) VIEW_LEF=$(VIEWS_LEF) VIEW_LIBERTY=$(2) VIEW_WRAPPER=$(VIEWS_WRAPPER) \
  VIEW_FLAT=$(3) VIEW_PORTS=$(VIEWS_PORTS) VIEW_FILE=$(4),$(VIEWS_OPENROAD) $(PNR_FLOW)/handoff_top.tcl,$(4))

$(VIEWS_CHECK_DIR)/top_%.txt: $(VIEWS_CHECK_DIR)/flat_%.txt $(VIEWS_LEF) $(VIEWS_LIBS) $(VIEWS_WRAPPER) \
    $(VIEWS_PORTS) $(PNR_FLOW)/handoff_top.tcl $(PNR_FLOW)/handoff_ports.tcl $(PNR_FLOW)/handoff_corner.tcl \
    $(PNR_FLOW)/settings.tcl $(PNR_FLOW)/views.tcl
	@$(call views_top,$*,$(call views_liberty,$*),$<,$@)

# Compare one case and print a verdict for every port
# $(1) case, $(2) port slacks of the test top, $(3) log
views_compare = $(VIEWS_TIMING) compare --mode $(call views_mode,$(1)) --corner $(call views_corner,$(1)) \
  --flat $(VIEWS_CHECK_DIR)/flat_$(1).txt --view $(2) --optimism $(VIEWS_OPTIMISM) \
  --pessimism $(VIEWS_PESSIMISM) --bounded $(VIEWS_BOUNDED) > $(3) 2>&1

view-check-timing: $(foreach case,$(VIEWS_CHECK_CASES),$(VIEWS_CHECK_DIR)/top_$(case).txt) scripts/check_view_timing.py
	@failed=""; \
	  $(foreach case,$(VIEWS_CHECK_CASES),\
	    echo "view-check-timing: $(case), log in $(VIEWS_CHECK_DIR)/compare_$(case).log"; \
	    $(call views_compare,$(case),$(VIEWS_CHECK_DIR)/top_$(case).txt,$(VIEWS_CHECK_DIR)/compare_$(case).log) \
	      || failed="$$failed $(case)"; \
	    cat $(VIEWS_CHECK_DIR)/compare_$(case).log;) \
	  test -z "$$failed" || { echo "view-check-timing: FAILED in$$failed"; exit 1; }; \
	  echo "view-check-timing: every port of $(VIEWS_CHECK_CASES) matches its flat timing and meets its budget"

# Show that the check fails on the fast functional view labelled as the
# slow one
VIEWS_NEGATIVE_DIR = $(VIEWS_CHECK_DIR)/negative
VIEWS_NEGATIVE_TOP = $(VIEWS_NEGATIVE_DIR)/top_func_slow.txt
VIEWS_UNREADABLE = tests/cases/views/unreadable_slacks.txt
view-check-timing-negative: $(VIEWS_CHECK_DIR)/flat_func_slow.txt $(VIEWS_DIR)/$(VIEWS_TOP)_fast.lib $(VIEWS_LEF) \
    $(VIEWS_WRAPPER) $(PNR_FLOW)/handoff_top.tcl scripts/check_view_timing.py
	@mkdir -p $(VIEWS_NEGATIVE_DIR)
	@sed 's/^library ($(VIEWS_TOP)_fast)/library ($(VIEWS_TOP)_slow)/' $(VIEWS_DIR)/$(VIEWS_TOP)_fast.lib \
	  > $(VIEWS_NEGATIVE_DIR)/$(VIEWS_TOP)_slow.lib
	@grep -q '^library ($(VIEWS_TOP)_slow)' $(VIEWS_NEGATIVE_DIR)/$(VIEWS_TOP)_slow.lib \
	  || { echo "view-check-timing-negative: FAILED, the fast view names no library to relabel"; exit 1; }
	@echo "view-check-timing-negative: the fast view labelled slow in $(VIEWS_NEGATIVE_DIR)/$(VIEWS_TOP)_slow.lib"
	@$(call views_top,func_slow,$(VIEWS_NEGATIVE_DIR)/$(VIEWS_TOP)_slow.lib,$(VIEWS_CHECK_DIR)/flat_func_slow.txt,$(VIEWS_NEGATIVE_TOP))
	@$(call views_compare,func_slow,$(VIEWS_NEGATIVE_TOP),$(VIEWS_NEGATIVE_DIR)/compare.log); status=$$?; \
	  grep -E '^check:' $(VIEWS_NEGATIVE_DIR)/compare.log; grep -E '^FAIL:' $(VIEWS_NEGATIVE_DIR)/compare.log | head -n 5; \
	  if test $$status -eq 1 && grep -q '^FAIL:' $(VIEWS_NEGATIVE_DIR)/compare.log; \
	  then echo "view-check-timing-negative: the check failed on the relabelled view, as it must"; \
	  else echo "view-check-timing-negative: FAILED, the check gave exit $$status"; exit 1; fi
	@echo "view-check-timing-negative: port slacks with a line that cannot be read, $(VIEWS_UNREADABLE)"
	@if $(call views_compare,func_slow,$(VIEWS_UNREADABLE),$(VIEWS_NEGATIVE_DIR)/unreadable.log); then \
	  echo "view-check-timing-negative: FAILED, the unreadable file passed"; exit 1; \
	else tail -n 1 $(VIEWS_NEGATIVE_DIR)/unreadable.log; \
	  echo "view-check-timing-negative: the check failed on the unreadable file, as it must"; fi

# Show that the annotation check fails on the SPEF view with one ordinary
# net taken out, after the whole view passed it in the replay
# The replay session runs as in the views, on a copy of the SPEF. Every
# driver that the check lists other than the spare outputs must be the net's.
VIEWS_UNANNOTATED_NET ?= u_estimator.u_divider.quotient_q[13]
VIEWS_ANNOTATION_DIR = $(VIEWS_DIR)/annotation_negative
VIEWS_ANNOTATION_LOG = $(VIEWS_ANNOTATION_DIR)/replay.log
.PHONY: view-annotation-negative
view-annotation-negative: $(VIEWS_REPLAY) $(VIEWS_NETLIST) $(VIEWS_SPEF) $(VIEWS_DIR)/$(VIEWS_TOP)_func.sdc \
    $(PNR_FLOW)/handoff_replay.tcl $(PNR_FLOW)/handoff_annotation.tcl scripts/unannotate_net.py
	@echo "view-annotation-negative: the whole SPEF view passed, $(VIEWS_DIR)/replay.log"
	@grep -E '^(views|replay):' $(VIEWS_DIR)/replay.log
	@mkdir -p $(VIEWS_ANNOTATION_DIR)
	@python3 scripts/unannotate_net.py --spef $(VIEWS_SPEF) --net '$(VIEWS_UNANNOTATED_NET)' \
	  --output $(VIEWS_ANNOTATION_DIR)/$(VIEWS_TOP).spef --driver $(VIEWS_ANNOTATION_DIR)/driver.txt
	@rm -f $(VIEWS_ANNOTATION_DIR)/replay.txt
	@echo "view-annotation-negative: replay on the copy, log in $(VIEWS_ANNOTATION_LOG)"
	@start=$$(date +%s); \
	  env VIEWS_DB=$(VIEWS_DB) VIEW_NETLIST=$(VIEWS_NETLIST) VIEW_SPEF=$(VIEWS_ANNOTATION_DIR)/$(VIEWS_TOP).spef \
	    VIEW_SDC_FILE=$(VIEWS_DIR)/$(VIEWS_TOP)_func.sdc VIEW_FILE=$(VIEWS_ANNOTATION_DIR)/replay.txt \
	    $(PNR_RUN) $(PNR_FLOW)/handoff_replay.tcl > $(VIEWS_ANNOTATION_LOG) 2>&1; status=$$?; \
	  echo "view-annotation-negative: replay took $$(( $$(date +%s) - start )) s, exit $$status"; \
	  driver=$$(cat $(VIEWS_ANNOTATION_DIR)/driver.txt); \
	  listed=$$(awk '/^Found [0-9]+ unannotated drivers/ {listed = 1; next} /^Found / {listed = 0} \
	    listed && NF == 1 && $$1 !~ /^spare_/ {print $$1}' $(VIEWS_ANNOTATION_LOG)); \
	  others=$$(echo "$$listed" | sed 's/\\//g'); \
	  grep -E '^Found |^(\[ERROR|Error)|^views:' $(VIEWS_ANNOTATION_LOG); \
	  echo "view-annotation-negative: listed besides the spare outputs: $${listed:-none}"; \
	  if test $$status -ne 0 && test "$$others" = "$$driver" && ! test -e $(VIEWS_ANNOTATION_DIR)/replay.txt \
	    && grep -q 'leaves drivers unannotated' $(VIEWS_ANNOTATION_LOG); \
	  then echo "view-annotation-negative: the check failed on $$driver, as it must"; \
	  else echo "view-annotation-negative: FAILED, the check gave exit $$status and did not name $$driver alone"; exit 1; fi
