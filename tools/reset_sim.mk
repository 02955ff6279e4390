# Netlist reset run in Poppy

POPPY ?= poppy
PYTHON ?= python3
RESET_NETLIST ?= build/pnr/final.v
RESET_BUILD ?= build/reset_sim
RESET_THREADS ?= 4

RESET_TESTBENCH := sim/reset/wtrs_reset_tb.sv
RESET_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
RESET_SRAMS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# The kit's clock gate model serves here. With -nospecify Poppy drives its
# delayed pins from the real ones, and the run matched the one with sim/models/.
RESET_MODELS := $(RESET_CELLS)/sg13g2_udp.v $(RESET_CELLS)/sg13g2_stdcell.v \
  $(RESET_SRAMS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(RESET_SRAMS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(RESET_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Four states from X, without timing
RESET_POPPY = $(POPPY) sim --top wtrs_reset_tb -nospecify \
  --threads $(RESET_THREADS) --build-threads $(RESET_THREADS)

# Ports whose flip-flop loses its reset in the negative run, all control outputs if empty
RESET_TIE_PORTS ?=

.PHONY: reset-sim reset-sim-negative

# Every control output known, and as specified, after each reset
reset-sim:
	@test -f $(RESET_NETLIST) || { echo "reset-sim: no netlist $(RESET_NETLIST)"; exit 1; }
	@mkdir -p $(RESET_BUILD)
	@echo "reset-sim: $(RESET_NETLIST), log in $(RESET_BUILD)/reset_sim.log"
	@$(PYTHON) sim/reset/control_ports.py $(RESET_NETLIST) --testbench $(RESET_TESTBENCH)
	@printf '%s\n' +define+FUNCTIONAL $(RESET_MODELS) $(RESET_NETLIST) $(RESET_TESTBENCH) \
	  > $(RESET_BUILD)/reset_sim.f
	@start=$$(date +%s%N); \
	  $(RESET_POPPY) -f $(RESET_BUILD)/reset_sim.f > $(RESET_BUILD)/reset_sim.log 2>&1; status=$$?; \
	  grep -E '^(ERROR|RESET)' $(RESET_BUILD)/reset_sim.log | head -n 120; \
	  echo "reset-sim: took $$(( ($$(date +%s%N) - start) / 1000000 )) ms, exit $$status"; \
	  test $$status -eq 0 && grep -q '^RESET PASS' $(RESET_BUILD)/reset_sim.log

# Tie off the reset behind each port in turn; every run must fail on that port
reset-sim-negative:
	@test -f $(RESET_NETLIST) || { echo "reset-sim-negative: no netlist $(RESET_NETLIST)"; exit 1; }
	@mkdir -p $(RESET_BUILD)/negative
	@ports="$(RESET_TIE_PORTS)"; \
	  test -n "$$ports" || ports=$$($(PYTHON) sim/reset/control_ports.py $(RESET_NETLIST)) || exit 1; \
	  caught=0; missed=0; \
	  for port in $$ports; do \
	    netlist=$(RESET_BUILD)/negative/$$port.v; log=$(RESET_BUILD)/negative/$$port.log; \
	    $(PYTHON) sim/reset/tie_reset.py $(RESET_NETLIST) $$port $$netlist || exit 1; \
	    printf '%s\n' +define+FUNCTIONAL $(RESET_MODELS) $$netlist $(RESET_TESTBENCH) \
	      > $(RESET_BUILD)/negative/$$port.f; \
	    $(RESET_POPPY) -f $(RESET_BUILD)/negative/$$port.f > $$log 2>&1; status=$$?; \
	    rm -f $$netlist; \
	    grep -E '^ERROR' $$log | head -n 2; \
	    if test $$status -ne 0 && grep -q "^ERROR.*RESET.* $$port " $$log && grep -q '^RESET FAIL' $$log; then \
	      caught=$$((caught + 1)); echo "reset-sim-negative: $$port without reset: check failed, as it must"; \
	    else \
	      missed=$$((missed + 1)); echo "reset-sim-negative: $$port without reset: MISSED, exit $$status, log in $$log"; \
	    fi; \
	  done; \
	  echo "reset-sim-negative: $$caught caught, $$missed missed"; \
	  test $$missed -eq 0
