# Synthesis and equivalence rules

PDK_ROOT ?= /opt/pdk
export PDK_ROOT

DESIGN_JSON ?= design.json
SYNTH_DIR := build/synth
EQCHECK_DIR := build/eqcheck
SYNTH_THREADS ?= 4
SYNTH_SDC := constraints/func.sdc
EQCHECK_BUDGET_S ?= 900

# Top, sources and clock ports come from the design description
design_field = $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(" ".join($(1)))'))
SYNTH_TOP := $(call design_field,[d["top"]])
SYNTH_RTL := $(call design_field,d["files"])
SYNTH_INCLUDES := $(call design_field,d.get("inc") or [])
SYNTH_NETLIST := $(SYNTH_DIR)/$(SYNTH_TOP).v

# Slow-corner views, the standard cells first and the SRAMs last
SYNTH_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SYNTH_LIBS := $(SYNTH_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SYNTH_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(SYNTH_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: synth eqcheck

synth: $(SYNTH_NETLIST)
	@echo "synth: cell count of $(SYNTH_NETLIST)"
	@cat $(SYNTH_DIR)/cells.rpt

# A lock keeps two make runs from writing the same results at once
$(SYNTH_NETLIST): $(DESIGN_JSON) $(SYNTH_RTL) $(SYNTH_SDC) constraints/ports.tcl tools/synth.tcl tools/synth.mk
	@test -n "$(SYNTH_RTL)" || { echo "synth: no sources, $(DESIGN_JSON) is missing or empty"; exit 1; }
	@mkdir -p $(SYNTH_DIR)
	@echo "synth: $(SYNTH_TOP) on $(SYNTH_THREADS) threads, log in $(SYNTH_DIR)/synth.log"
	@exec 9> $(SYNTH_DIR)/synth.lock && flock 9 && \
	  rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/cells.rpt $@ && \
	  gatesyn tools/synth.tcl $(SYNTH_TOP) $(SYNTH_DIR) $(SYNTH_SDC) $(SYNTH_THREADS) "$(SYNTH_INCLUDES)" $(SYNTH_RTL) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; echo "synth: FAILED"; exit 1; }
	@grep -h "FLOW-040\|Warning" $(SYNTH_DIR)/synth.log || true
	@test -s $@ && test -s $(SYNTH_DIR)/cells.rpt || { echo "synth: FAILED, no netlist or cell count"; exit 1; }

# The scan chains add outputs that the RTL ties low and an enable that the RTL only routes to the clock gates,
# so the check holds scan_en at 0 and compares neither design's scan outputs.
NETLIST ?= $(SYNTH_NETLIST)
EQCHECK_REMOVED := scan_out
EQCHECK_REFERENCE ?= $(SYNTH_RTL)

eqcheck: $(NETLIST)
	@test -n "$(SYNTH_RTL)" || { echo "eqcheck: no sources, $(DESIGN_JSON) is missing or empty"; exit 1; }
	@rm -rf $(EQCHECK_DIR) && mkdir -p $(EQCHECK_DIR)/in
	@echo "eqcheck: $(NETLIST) against $(firstword $(EQCHECK_REFERENCE)) and the rest of its RTL, work folder $(EQCHECK_DIR)"
	@gatesyn ref --top $(SYNTH_TOP) $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix -I,$(SYNTH_INCLUDES)) \
	  $(addprefix --remove-port ,$(EQCHECK_REMOVED)) --findings $(EQCHECK_DIR)/in/reference.found \
	  -o $(EQCHECK_DIR)/in/reference.v $(EQCHECK_REFERENCE) > $(EQCHECK_DIR)/reference.log 2>&1 \
	  || { tail -n 30 $(EQCHECK_DIR)/reference.log; echo "eqcheck: FAILED, no reference"; exit 1; }
	@python3 tools/eqcheck/remove_ports.py $(NETLIST) $(EQCHECK_DIR)/in/netlist.v $(SYNTH_TOP) $(EQCHECK_REMOVED)
	@if test -d $(SYNTH_DIR)/stages; then cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/in/stages; \
	  else mkdir $(EQCHECK_DIR)/in/stages; fi
	@cd $$(realpath $(EQCHECK_DIR)) && python3 $(CURDIR)/tools/eqcheck/write_job.py $(CURDIR)/$(DESIGN_JSON) \
	  in/reference.found --budget $(EQCHECK_BUDGET_S) --threads $(SYNTH_THREADS) $(addprefix --lib ,$(SYNTH_LIBS))
	@cd $$(realpath $(EQCHECK_DIR)) && start=$$(date +%s) && status=0; \
	  eqcheck --config job.yaml > run.log 2>&1 || status=$$?; \
	  grep -h "Verdict" run.log || tail -n 20 run.log; \
	  echo "eqcheck: exit $$status after $$(( $$(date +%s) - start )) s"; \
	  test $$status -eq 0 || { grep -h "diagnosis" run.log; echo "eqcheck: FAILED"; exit 1; }; \
	  echo "eqcheck: PASS"

# The project's name for the equivalence check
.PHONY: equivalence
equivalence: eqcheck

# Unit clock gates against the RTL frozen before them
# The gates at the units' clock roots must load nothing that the frozen RTL
# would not, so the netlist of today's RTL is proven equal to that RTL.
GATE_PROOF_BASE ?= 2563088
GATE_PROOF_DIR ?= build/gate_proof
GATE_PROOF_RTL = $(shell git show $(GATE_PROOF_BASE):design.json | python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))')

.PHONY: gate-proof
gate-proof: $(NETLIST)
	@rm -rf $(GATE_PROOF_DIR) && mkdir -p $(GATE_PROOF_DIR)/frozen
	@git archive $(GATE_PROOF_BASE) rtl | tar -x -C $(GATE_PROOF_DIR)/frozen \
	  || { echo "gate-proof: FAILED, no RTL at $(GATE_PROOF_BASE)"; exit 1; }
	@echo "gate-proof: $(NETLIST) against the RTL of $(GATE_PROOF_BASE)"
	@$(MAKE) --no-print-directory eqcheck NETLIST=$(NETLIST) EQCHECK_DIR=$(GATE_PROOF_DIR)/eqcheck \
	  EQCHECK_REFERENCE="$(addprefix $(GATE_PROOF_DIR)/frozen/,$(GATE_PROOF_RTL))" \
	  || { echo "gate-proof: FAILED"; exit 1; }
	@echo "gate-proof: PASS"
