# Synthesis and equivalence rules

PDK_ROOT ?= /opt/pdk
export PDK_ROOT

DESIGN_JSON ?= design.json
SYNTH_DIR := build/synth
EQCHECK_DIR := build/eqcheck
SYNTH_THREADS ?= 4
SYNTH_SDC := constraints/func.sdc
# The core period that func.sdc reads (CORE_PERIOD_NS) is kept in a stamp file
# that changes only with the period, so that a new period resynthesizes
PERIOD_STAMP ?=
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
$(SYNTH_NETLIST): $(DESIGN_JSON) $(SYNTH_RTL) $(SYNTH_SDC) constraints/ports.tcl tools/synth.tcl tools/synth.mk $(PERIOD_STAMP)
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
EQCHECK_CLOCK_GATES ?= as_cells

eqcheck: $(NETLIST)
	@test -n "$(SYNTH_RTL)" || { echo "eqcheck: no sources, $(DESIGN_JSON) is missing or empty"; exit 1; }
	@rm -rf $(EQCHECK_DIR) && mkdir -p $(EQCHECK_DIR)/in
	@echo "eqcheck: $(NETLIST) against $(firstword $(EQCHECK_REFERENCE)) and the rest of its RTL, work folder $(EQCHECK_DIR)"
	@gatesyn ref --top $(SYNTH_TOP) $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix -I,$(SYNTH_INCLUDES)) \
	  $(addprefix --remove-port ,$(EQCHECK_REMOVED)) --findings $(EQCHECK_DIR)/in/reference.found \
	  -o $(EQCHECK_DIR)/in/reference.v $(EQCHECK_REFERENCE) > $(EQCHECK_DIR)/reference.log 2>&1 \
	  || { tail -n 30 $(EQCHECK_DIR)/reference.log; echo "eqcheck: FAILED, no reference"; exit 1; }
	@if test -n "$(EQCHECK_REMOVED)"; then \
	  python3 tools/eqcheck/remove_ports.py $(NETLIST) $(EQCHECK_DIR)/in/netlist.v $(SYNTH_TOP) $(EQCHECK_REMOVED); \
	  else cp $(NETLIST) $(EQCHECK_DIR)/in/netlist.v; fi
	@if test -d $(SYNTH_DIR)/stages; then cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/in/stages; \
	  else mkdir $(EQCHECK_DIR)/in/stages; fi
	@cd $$(realpath $(EQCHECK_DIR)) && python3 $(CURDIR)/tools/eqcheck/write_job.py $(CURDIR)/$(DESIGN_JSON) \
	  in/reference.found --budget $(EQCHECK_BUDGET_S) --threads $(SYNTH_THREADS) $(addprefix --lib ,$(SYNTH_LIBS)) \
	  --clock-gates $(EQCHECK_CLOCK_GATES)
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
# would not, so the netlist of today's RTL is proven equal to that RTL. The
# check reads every clock gate as the enable of its registers, because a
# register that moves behind a new gate finds no partner otherwise.
# The reference is that RTL with the functional changes made since its freeze
# (ECO 1, FLAG_LINE follows WINDOW; ECO 2, FLAG_LINE bit 31 reads WINDOW;
# then the repaired crossings of the register block, the FLAG_LINE clear by
# read and the swath-start hold of the pixel input), written against it and
# applied in that order.
GATE_PROOF_BASE ?= 2563088
GATE_PROOF_PATCHES ?= tests/cases/gate_proof/frozen_eco1.patch tests/cases/gate_proof/frozen_eco2.patch \
  tests/cases/gate_proof/frozen_eco3.patch
GATE_PROOF_DIR ?= build/gate_proof

.PHONY: gate-proof
gate-proof: $(NETLIST)
	@rm -rf $(GATE_PROOF_DIR) && mkdir -p $(GATE_PROOF_DIR)/frozen
	@git cat-file -e $(GATE_PROOF_BASE)^{commit} 2>/dev/null || git fetch -q --unshallow 2>/dev/null || true
	@set -o pipefail; git archive $(GATE_PROOF_BASE) rtl | tar -x -C $(GATE_PROOF_DIR)/frozen \
	  || { echo "gate-proof: FAILED, no RTL at $(GATE_PROOF_BASE)"; exit 1; }
	@for patch in $(GATE_PROOF_PATCHES); do \
	  patch --no-backup-if-mismatch -s -p1 -d $(GATE_PROOF_DIR)/frozen < $$patch \
	    || { echo "gate-proof: FAILED, $$patch does not apply to the RTL of $(GATE_PROOF_BASE)"; exit 1; }; done
	@echo "gate-proof: $(NETLIST) against the RTL of $(GATE_PROOF_BASE) with $(or $(GATE_PROOF_PATCHES),no patch)"
	@files=$$(git show $(GATE_PROOF_BASE):design.json | python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))') \
	  && test -n "$$files" || { echo "gate-proof: FAILED, no file list at $(GATE_PROOF_BASE)"; exit 1; }; \
	  $(MAKE) --no-print-directory eqcheck NETLIST=$(NETLIST) EQCHECK_DIR=$(GATE_PROOF_DIR)/eqcheck EQCHECK_CLOCK_GATES=as_enables \
	  EQCHECK_REFERENCE="$$(for file in $$files; do printf '%s ' $(GATE_PROOF_DIR)/frozen/$$file; done)" \
	  || { echo "gate-proof: FAILED"; exit 1; }
	@echo "gate-proof: PASS"

# The proof must fail on a unit gate that closes while its unit has work
GATE_PROOF_NEGATIVE_DIR := build/gate_proof_negative
GATE_PROOF_CASE ?= tests/cases/gate_proof/pix_out_closed.sed
GATE_PROOF_CASE_FILE ?= rtl/wtrs_pix_out.sv
GATE_PROOF_CASE_UNIT ?= wtrs_pix_out

.PHONY: gate-proof-negative
gate-proof-negative:
	@rm -rf $(GATE_PROOF_NEGATIVE_DIR) && mkdir -p $(GATE_PROOF_NEGATIVE_DIR)
	@cp --parents $(SYNTH_RTL) $(GATE_PROOF_NEGATIVE_DIR)/
	@sed -f $(GATE_PROOF_CASE) $(GATE_PROOF_CASE_FILE) > $(GATE_PROOF_NEGATIVE_DIR)/$(GATE_PROOF_CASE_FILE)
	@! cmp -s $(GATE_PROOF_CASE_FILE) $(GATE_PROOF_NEGATIVE_DIR)/$(GATE_PROOF_CASE_FILE) \
	  || { echo "gate-proof-negative: FAILED, $(GATE_PROOF_CASE) changes nothing in $(GATE_PROOF_CASE_FILE)"; exit 1; }
	@python3 -c 'import json, sys; d = json.load(open("$(DESIGN_JSON)")); \
	  d["files"] = ["$(GATE_PROOF_NEGATIVE_DIR)/" + f for f in d["files"]]; \
	  json.dump(d, open("$(GATE_PROOF_NEGATIVE_DIR)/block.json", "w"), indent=2)'
	@python3 tools/eqcheck/unit_design.py $(GATE_PROOF_NEGATIVE_DIR)/block.json $(GATE_PROOF_CASE_UNIT) \
	  --output $(GATE_PROOF_NEGATIVE_DIR)/design.json
	@echo "gate-proof-negative: $(GATE_PROOF_CASE_UNIT) with $(GATE_PROOF_CASE)"
	@$(MAKE) --no-print-directory synth DESIGN_JSON=$(GATE_PROOF_NEGATIVE_DIR)/design.json \
	  SYNTH_DIR=$(GATE_PROOF_NEGATIVE_DIR)/synth > $(GATE_PROOF_NEGATIVE_DIR)/synth.out 2>&1 \
	  || { tail -n 20 $(GATE_PROOF_NEGATIVE_DIR)/synth.out; echo "gate-proof-negative: FAILED, no netlist"; exit 1; }
	@$(MAKE) --no-print-directory gate-proof DESIGN_JSON=$(GATE_PROOF_NEGATIVE_DIR)/design.json \
	    SYNTH_DIR=$(GATE_PROOF_NEGATIVE_DIR)/synth EQCHECK_REMOVED= \
	    NETLIST=$(GATE_PROOF_NEGATIVE_DIR)/synth/$(GATE_PROOF_CASE_UNIT).v GATE_PROOF_DIR=$(GATE_PROOF_NEGATIVE_DIR)/proof \
	    > $(GATE_PROOF_NEGATIVE_DIR)/proof.out 2>&1; \
	  status=$$(sed -n 's/^eqcheck: exit \([0-9]*\) after.*/\1/p' $(GATE_PROOF_NEGATIVE_DIR)/proof.out); \
	  grep -h "Verdict" $(GATE_PROOF_NEGATIVE_DIR)/proof.out | cut -c 1-120; \
	  if test "$$status" = 1; then echo "gate-proof-negative: the closed gate was found not equal, as it must"; \
	  else echo "gate-proof-negative: FAILED, the proof ended with exit '$$status' instead of 1"; exit 1; fi

# Each gated unit alone against its frozen RTL
# The whole block leaves the search without a relation between the
# registers once several units are gated, so every unit is proven on its
# own, with its inputs free.
GATE_PROOF_UNITS ?= wtrs_pix_in wtrs_pix_out wtrs_line_buffer wtrs_traj_store wtrs_ahb_core wtrs_ahb_regs
GATE_PROOF_UNITS_DIR := build/gate_proof_units

.PHONY: gate-proof-units
gate-proof-units:
	@failed=""; for unit in $(GATE_PROOF_UNITS); do \
	  dir=$(GATE_PROOF_UNITS_DIR)/$$unit; rm -rf $$dir; mkdir -p $$dir; \
	  python3 tools/eqcheck/unit_design.py $(DESIGN_JSON) $$unit --output $$dir/design.json || { failed="$$failed $$unit"; continue; }; \
	  if $(MAKE) --no-print-directory synth DESIGN_JSON=$$dir/design.json SYNTH_DIR=$$dir/synth > $$dir/synth.out 2>&1 \
	    && $(MAKE) --no-print-directory gate-proof DESIGN_JSON=$$dir/design.json SYNTH_DIR=$$dir/synth \
	      NETLIST=$$dir/synth/$$unit.v GATE_PROOF_DIR=$$dir/proof EQCHECK_REMOVED= > $$dir/proof.out 2>&1; then \
	    echo "gate-proof-units: $$unit PASS ($$(grep -ho 'exit 0 after [0-9]* s' $$dir/proof.out))"; \
	  else echo "gate-proof-units: $$unit FAILED, log in $$dir"; grep -h "Verdict" $$dir/proof.out | cut -c 1-200; \
	    failed="$$failed $$unit"; fi; \
	  done; \
	  test -z "$$failed" || { echo "gate-proof-units: FAILED:$$failed"; exit 1; }; \
	  echo "gate-proof-units: PASS, $(words $(GATE_PROOF_UNITS)) units"

# Gated units inside the frozen block
# The resamplers alone give the search no relation between their registers
# within the budget, and prove in a few seconds inside the frozen block,
# whose other units drive them as in the frozen design. Each group's files
# replace the frozen ones, and the block is proven against the frozen RTL.
GATE_PROOF_CONTEXTS ?= resamplers estimator
GATE_PROOF_CONTEXT_resamplers := rtl/wtrs_is_resampler.sv rtl/wtrs_xs_resampler.sv rtl/wtrs_kernel_group.sv
GATE_PROOF_CONTEXT_estimator := rtl/wtrs_estimator.sv rtl/wtrs_est_stream.sv
GATE_PROOF_CONTEXTS_DIR := build/gate_proof_contexts

.PHONY: gate-proof-contexts

# One group: $(1) name, $(2) its files
context_proof = dir=$(GATE_PROOF_CONTEXTS_DIR)/$(1); rm -rf $$dir; mkdir -p $$dir/mix; \
  if git archive $(GATE_PROOF_BASE) rtl design.json | tar -x -C $$dir/mix \
    && test -n "$(2)" && $(foreach file,$(2),cp $(file) $$dir/mix/$(file) &&) true \
    && python3 -c 'import json, sys; d = json.load(open(sys.argv[1] + "/mix/design.json")); \
      d["files"] = [sys.argv[1] + "/mix/" + f for f in d["files"]]; \
      json.dump(d, open(sys.argv[1] + "/design.json", "w"), indent=2)' $$dir \
    && $(MAKE) --no-print-directory synth DESIGN_JSON=$$dir/design.json SYNTH_DIR=$$dir/synth > $$dir/synth.out 2>&1 \
    && $(MAKE) --no-print-directory gate-proof DESIGN_JSON=$$dir/design.json SYNTH_DIR=$$dir/synth \
      NETLIST=$$dir/synth/$(SYNTH_TOP).v GATE_PROOF_DIR=$$dir/proof > $$dir/proof.out 2>&1; then \
    echo "gate-proof-contexts: $(1) ($(2)) PASS ($$(grep -ho 'exit 0 after [0-9]* s' $$dir/proof.out))"; \
  else echo "gate-proof-contexts: $(1) ($(2)) FAILED, log in $$dir"; \
    grep -h "Verdict" $$dir/proof.out 2>/dev/null | cut -c 1-160; failed="$$failed $(1)"; fi

gate-proof-contexts:
	@failed=""; $(foreach group,$(GATE_PROOF_CONTEXTS),$(call context_proof,$(group),$(GATE_PROOF_CONTEXT_$(group)));) \
	  test -z "$$failed" || { echo "gate-proof-contexts: FAILED:$$failed"; exit 1; }; \
	  echo "gate-proof-contexts: PASS, $(words $(GATE_PROOF_CONTEXTS)) groups"
