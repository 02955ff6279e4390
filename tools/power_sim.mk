# Netlist activity runs in Poppy, included by sim/power.mk

POPPY ?= poppy

# Registers and bank words start at 0, as in a two-state run, so that every
# net has a value in the window. The three loads run side by side, so each
# run takes one thread.
POWER_POPPY = $(POPPY) sim -f $(POWER_DIR)/netlist.f --top $(POWER_NETLIST_TOP) --x-initial 0 \
  --threads 1 --build-threads 1

# A plain run prints the window, and a second run writes the activity of exactly that window
# Poppy takes the start in ticks of the 1 ps precision, and the top ends the
# run at the window's close.
$(POWER_SAIFS): $(POWER_DIR)/%.saif: $(POWER_DIR)/netlist.f
	@echo "activity: $*, plain netlist run, log in $(POWER_DIR)/$*_netlist.log"
	@start=$$(date +%s); \
	  $(POWER_POPPY) +test=$* +period_ns=$(SIM_PERIOD_NS) > $(POWER_DIR)/$*_netlist.log 2>&1; status=$$?; \
	  grep -q '^BENCH PASS' $(POWER_DIR)/$*_netlist.log && test $$status -eq 0 \
	  || { tail -n 20 $(POWER_DIR)/$*_netlist.log; echo "activity: $* did not pass on the netlist"; exit 1; }; \
	  echo "activity: $* passed on the netlist in $$(( $$(date +%s) - start )) s"
	@from=$$(awk '$$1 == "FIGURE" && $$2 == "power_start_ns" { print $$3 }' $(POWER_DIR)/$*_netlist.log); \
	  to=$$(awk '$$1 == "FIGURE" && $$2 == "power_end_ns" { print $$3 }' $(POWER_DIR)/$*_netlist.log); \
	  test -n "$$from" -a -n "$$to" || { echo "activity: $* printed no power window"; exit 1; }; \
	  echo "activity: $* from $$from ns to $$to ns into $@, log in $(POWER_DIR)/$*_netlist_dump.log"; \
	  start=$$(date +%s); rm -f $(POWER_DIR)/$*.window; \
	  $(POWER_POPPY) +test=$* +from_ns=$$from +to_ns=$$to +period_ns=$(SIM_PERIOD_NS) \
	    --activity $@.part --activity-scope $(POWER_NETLIST_TOP).bench.dut --activity-from $$(( from * 1000 )) \
	    > $(POWER_DIR)/$*_netlist_dump.log 2>&1; status=$$?; \
	  test $$status -eq 0 && grep -q '^activity: window closed' $(POWER_DIR)/$*_netlist_dump.log \
	    || { tail -n 20 $(POWER_DIR)/$*_netlist_dump.log; rm -f $@.part; exit 1; }; \
	  echo "$$from $$to" > $(POWER_DIR)/$*.window; mv $@.part $@; \
	  echo "activity: $* written in $$(( $$(date +%s) - start )) s"
