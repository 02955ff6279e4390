# Testbench and reference model runs

SIM_BUILD ?= build/tb
SIM_THREADS ?= 2
SIM_PERIOD_NS ?= 8
VERILATOR ?= verilator
PYTHON ?= python3
TEST ?= workload
SEED ?=

SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_MODELS = sim/models/sg13g2_slgcp_1.sv \
  $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Design and bench sources as design.json lists them
design_list = $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))')
DESIGN_FILES = $(call design_list,d["files"])
BENCH_FILES = $(call design_list,d["bench"]["files"])

# Checks bound into the design for the project's own bench runs
# They stay out of design.json, because the sign-off bench may not reach
# inside the design.
BENCH_CHECKS := sim/assertions/wtrs_pix_in_assert.sv
BENCH_SOURCES = $(SIM_MODELS) $(DESIGN_FILES) $(BENCH_FILES) $(BENCH_CHECKS)
BENCH_BIN := $(SIM_BUILD)/obj/Vwainscot_trs_tb

MODEL_CHECK_BIN := $(SIM_BUILD)/model_check/Vwtrs_model_check
MODEL_CHECK_SOURCES := model/wtrs_model_pkg.sv tests/model_check.sv
MODEL_CASES := $(wildcard tests/cases/*.txt)
comma := ,
space := $(subst ,, )

VERILATOR_FLAGS = --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style

.PHONY: bench bench-all bench-build bench-filelist model-check

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_SOURCES) design.json
	@mkdir -p $(SIM_BUILD)
	@echo "bench: building, log in $(SIM_BUILD)/build.log"
	@$(VERILATOR) $(VERILATOR_FLAGS) -DFUNCTIONAL --top-module wainscot_trs_tb -Mdir $(SIM_BUILD)/obj \
	  $(BENCH_SOURCES) > $(SIM_BUILD)/build.log 2>&1 || { tail -n 30 $(SIM_BUILD)/build.log; exit 1; }

# One run; the period comes last, as the sign-off run adds it
bench: $(BENCH_BIN)
	@echo "bench: +test=$(TEST) $(if $(SEED),+seed=$(SEED)), log in $(SIM_BUILD)/$(TEST).log"
	@start=$$(date +%s.%N); \
	  $(BENCH_BIN) +test=$(TEST) $(if $(SEED),+seed=$(SEED)) +period_ns=$(SIM_PERIOD_NS) > $(SIM_BUILD)/$(TEST).log 2>&1; \
	  status=$$?; grep -E '^(ERROR|FIGURE|BENCH)' $(SIM_BUILD)/$(TEST).log | head -n 30; \
	  echo "bench: $(TEST) took $$(echo "$$(date +%s.%N) - $$start" | bc) s, exit $$status"; \
	  test $$status -eq 0 && grep -q '^BENCH PASS' $(SIM_BUILD)/$(TEST).log

# Every run that design.json lists
bench-all: $(BENCH_BIN)
	@failed=0; runs=0; \
	  while read -r arguments; do \
	    runs=$$((runs + 1)); \
	    name=$$(echo "$$arguments" | tr -d '+' | tr ' ' ','); \
	    start=$$(date +%s.%N); \
	    $(BENCH_BIN) $$arguments +period_ns=$(SIM_PERIOD_NS) > $(SIM_BUILD)/$$name.log 2>&1; status=$$?; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    if test $$status -eq 0 && grep -q '^BENCH PASS' $(SIM_BUILD)/$$name.log; then verdict=pass; \
	    else verdict=FAIL; failed=$$((failed + 1)); fi; \
	    printf "bench: %-28s %-4s %6.1f s\n" "$$name" $$verdict $$seconds; \
	  done < <($(PYTHON) -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]'); \
	  test $$runs -gt 0 || { echo "bench: design.json lists no runs"; exit 1; }; \
	  test $$failed -eq 0

# File list for other simulators
bench-filelist:
	@mkdir -p $(SIM_BUILD)
	@printf '%s\n' +define+FUNCTIONAL $(BENCH_SOURCES) > $(SIM_BUILD)/bench.f

$(MODEL_CHECK_BIN): $(MODEL_CHECK_SOURCES)
	@mkdir -p $(SIM_BUILD)
	@echo "model-check: building, log in $(SIM_BUILD)/model_check_build.log"
	@$(VERILATOR) $(VERILATOR_FLAGS) --top-module wtrs_model_check -Mdir $(SIM_BUILD)/model_check \
	  $(MODEL_CHECK_SOURCES) > $(SIM_BUILD)/model_check_build.log 2>&1 || { tail -n 30 $(SIM_BUILD)/model_check_build.log; exit 1; }

# Reference model on the hand-worked cases
model-check: $(MODEL_CHECK_BIN) $(MODEL_CASES)
	@$(MODEL_CHECK_BIN) +cases=$(subst $(space),$(comma),$(notdir $(basename $(MODEL_CASES)))) \
	  > $(SIM_BUILD)/model_check.log 2>&1; status=$$?; \
	  grep -E '^(case|MISMATCH|MODEL|[0-9]+ checks)' $(SIM_BUILD)/model_check.log; \
	  test $$status -eq 0 && grep -q '^MODEL CHECK PASS' $(SIM_BUILD)/model_check.log
