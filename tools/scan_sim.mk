# Scan shift simulation of the layout netlist in Poppy

POPPY ?= poppy
PYTHON ?= python3
SCAN_NETLIST ?= build/pnr/final.v
SCAN_CHAINS ?= build/pnr/scan_chains.txt
SCAN_BUILD ?= build/scan_sim
SCAN_THREADS ?= 4
SCAN_SEEDS ?= 1 2

SCAN_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SCAN_SRAMS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SCAN_MODELS := $(SCAN_CELLS)/sg13g2_udp.v $(SCAN_CELLS)/sg13g2_stdcell.v \
  $(SCAN_SRAMS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(SCAN_SRAMS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(SCAN_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SCAN_BENCH := sim/scan/scan_shift_tb.sv
SCAN_SCRIPT := sim/scan/scan_chains.py
SCAN_NEGATIVE := $(SCAN_BUILD)/negative

# Four states from X with the kit's cell models and no timing
# Every flip-flop starts unknown, so an X that reaches a scan output is
# counted. The seed sets the stimulus only.
SCAN_POPPY = $(POPPY) sim --top scan_shift_tb -nospecify --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS)

.PHONY: scan-shift scan-shift-negative scan-inputs

# Snapshot the inputs
# The layout flow may rewrite build/pnr during a run, so the netlist and the
# chain file are copied together, and only when they changed.
scan-inputs:
	@for file in $(SCAN_NETLIST) $(SCAN_CHAINS); do \
	  test -f $$file || { echo "scan: FAIL missing input $$file"; exit 1; }; \
	done
	@mkdir -p $(SCAN_BUILD)
	@cmp -s $(SCAN_NETLIST) $(SCAN_BUILD)/netlist.v || cp $(SCAN_NETLIST) $(SCAN_BUILD)/netlist.v
	@cmp -s $(SCAN_CHAINS) $(SCAN_BUILD)/chains.txt || cp $(SCAN_CHAINS) $(SCAN_BUILD)/chains.txt
	@echo "scan: netlist $(SCAN_NETLIST), chains $(SCAN_CHAINS)"

$(SCAN_BUILD)/netlist.v $(SCAN_BUILD)/chains.txt: scan-inputs ;

# Check the chain file against the netlist
$(SCAN_BUILD)/lengths.txt: $(SCAN_BUILD)/netlist.v $(SCAN_BUILD)/chains.txt $(SCAN_SCRIPT)
	@$(PYTHON) $(SCAN_SCRIPT) check --netlist $(SCAN_BUILD)/netlist.v \
	  --chains $(SCAN_BUILD)/chains.txt --lengths $@

# Run one netlist and chain file with one seed
# $(1) netlist, $(2) lengths, $(3) seed, $(4) log
scan_run = list=$$(echo $(4) | sed 's/\.log$$/.f/'); \
  printf '%s\n' +define+FUNCTIONAL $(SCAN_MODELS) $(1) $(SCAN_BENCH) > $$list; \
  $(SCAN_POPPY) -f $$list +lengths=$(2) +seed=$(3) > $(4) 2>&1

scan-shift: $(SCAN_BUILD)/lengths.txt
	@failed=0; \
	  for seed in $(SCAN_SEEDS); do \
	    log=$(SCAN_BUILD)/shift_seed$$seed.log; \
	    echo "scan: seed $$seed, log in $$log"; \
	    start=$$(date +%s); \
	    $(call scan_run,$(SCAN_BUILD)/netlist.v,$(SCAN_BUILD)/lengths.txt,$$seed,$$log); status=$$?; \
	    grep -E '^scan: +(chain|[0-9])|^scan-shift:' $$log; \
	    grep -q '^SCAN SHIFT PASS' $$log && test $$status -eq 0 || failed=1; \
	    echo "scan: seed $$seed took $$(( $$(date +%s) - start )) s, exit $$status"; \
	  done; \
	  test $$failed -eq 0 && echo "scan-shift: PASS on every seed" || { echo "scan-shift: FAIL"; exit 1; }

# Faulty copies for the negative run
$(SCAN_NEGATIVE)/rewired.v: $(SCAN_BUILD)/netlist.v $(SCAN_BUILD)/chains.txt $(SCAN_SCRIPT)
	@mkdir -p $(SCAN_NEGATIVE)
	@$(PYTHON) $(SCAN_SCRIPT) rewire --netlist $(SCAN_BUILD)/netlist.v \
	  --chains $(SCAN_BUILD)/chains.txt --output $@ --expect $(SCAN_NEGATIVE)/rewired.expect

$(SCAN_NEGATIVE)/moved.txt: $(SCAN_BUILD)/chains.txt $(SCAN_SCRIPT)
	@mkdir -p $(SCAN_NEGATIVE)
	@$(PYTHON) $(SCAN_SCRIPT) move --chains $(SCAN_BUILD)/chains.txt --output $@ \
	  --expect $(SCAN_NEGATIVE)/moved.expect

# Pass only when each faulty copy fails on exactly the chains it broke
scan-shift-negative: $(SCAN_NEGATIVE)/rewired.v $(SCAN_NEGATIVE)/moved.txt
	@echo "scan: rewired netlist, log in $(SCAN_NEGATIVE)/rewired.log"
	@$(PYTHON) $(SCAN_SCRIPT) check --netlist $(SCAN_NEGATIVE)/rewired.v --chains $(SCAN_BUILD)/chains.txt \
	  --lengths $(SCAN_NEGATIVE)/rewired_lengths.txt > $(SCAN_NEGATIVE)/rewired_check.log \
	  || { cat $(SCAN_NEGATIVE)/rewired_check.log; exit 1; }; tail -n 1 $(SCAN_NEGATIVE)/rewired_check.log
	@$(call scan_run,$(SCAN_NEGATIVE)/rewired.v,$(SCAN_NEGATIVE)/rewired_lengths.txt,1,$(SCAN_NEGATIVE)/rewired.log); \
	  status=$$?; grep -E '^scan: +(chain|[0-9])|^scan-shift:' $(SCAN_NEGATIVE)/rewired.log; \
	  $(PYTHON) $(SCAN_SCRIPT) expect --log $(SCAN_NEGATIVE)/rewired.log --status $$status \
	    --expect $(SCAN_NEGATIVE)/rewired.expect
	@echo "scan: chain file with a moved flip-flop, log in $(SCAN_NEGATIVE)/moved.log"
	@$(PYTHON) $(SCAN_SCRIPT) check --netlist $(SCAN_BUILD)/netlist.v --chains $(SCAN_NEGATIVE)/moved.txt \
	  --lengths $(SCAN_NEGATIVE)/moved_lengths.txt > $(SCAN_NEGATIVE)/moved_check.log \
	  || { cat $(SCAN_NEGATIVE)/moved_check.log; exit 1; }; tail -n 1 $(SCAN_NEGATIVE)/moved_check.log
	@$(call scan_run,$(SCAN_BUILD)/netlist.v,$(SCAN_NEGATIVE)/moved_lengths.txt,1,$(SCAN_NEGATIVE)/moved.log); \
	  status=$$?; grep -E '^scan: +(chain|[0-9])|^scan-shift:' $(SCAN_NEGATIVE)/moved.log; \
	  $(PYTHON) $(SCAN_SCRIPT) expect --log $(SCAN_NEGATIVE)/moved.log --status $$status \
	    --expect $(SCAN_NEGATIVE)/moved.expect
