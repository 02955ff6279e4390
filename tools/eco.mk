# ECO unit gate proofs with gatesyn and eqcheck

ECO1_GATE_PROOF_DIR = $(ECO1_DIR)/gate_proof_units

.PHONY: eco1-gate-proof-units

# Each gated unit of the patched copy against the frozen RTL with the ECO's change
# As in gate-proof-units, every clock gate is read as the enable of its
# registers and each unit is proven alone, with its inputs free.
eco1-gate-proof-units: eco1-frozen-rtl
	@$(call eco1_need,$(ECO1_DIR)/design.json $(ECO1_FROZEN)/design.json)
	@reference=$$(python3 -c 'import json, sys; \
	    print(" ".join(sys.argv[1] + "/" + f for f in json.load(open(sys.argv[1] + "/design.json"))["files"]))' \
	    $(ECO1_FROZEN)) && test -n "$$reference" \
	    || { echo "$@: FAILED, no file list in $(ECO1_FROZEN)/design.json"; exit 1; }; \
	  failed=""; for unit in $(GATE_PROOF_UNITS); do \
	    dir=$(ECO1_GATE_PROOF_DIR)/$$unit; rm -rf $$dir; mkdir -p $$dir; \
	    python3 tools/eqcheck/unit_design.py $(ECO1_DIR)/design.json $$unit --output $$dir/design.json \
	      || { failed="$$failed $$unit"; continue; }; \
	    if $(MAKE) --no-print-directory synth DESIGN_JSON=$$dir/design.json SYNTH_DIR=$$dir/synth \
	        > $$dir/synth.out 2>&1 \
	      && $(MAKE) --no-print-directory eqcheck DESIGN_JSON=$$dir/design.json SYNTH_DIR=$$dir/synth \
	        NETLIST=$$dir/synth/$$unit.v EQCHECK_DIR=$$dir/proof EQCHECK_REMOVED= EQCHECK_CLOCK_GATES=as_enables \
	        EQCHECK_REFERENCE="$$reference" > $$dir/proof.out 2>&1; then \
	      echo "$@: $$unit PASS ($$(grep -ho 'exit 0 after [0-9]* s' $$dir/proof.out))"; \
	    else echo "$@: $$unit FAILED, log in $$dir"; grep -h "Verdict" $$dir/proof.out | cut -c 1-200; \
	      failed="$$failed $$unit"; fi; \
	  done; \
	  test -z "$$failed" || { echo "$@: FAILED:$$failed"; exit 1; }; \
	  echo "$@: PASS, $(words $(GATE_PROOF_UNITS)) units"

# Routed netlist against the patched RTL
eco1-equivalence:
	@$(call eco1_need,$(ECO1_PNR)/final.v $(ECO1_DIR)/design.json)
	@$(MAKE) $(ECO1_OPTIONS) equivalence DESIGN_JSON=$(ECO1_DIR)/design.json SYNTH_DIR=$(ECO1_SYNTH) \
	  NETLIST=$(ECO1_PNR)/final.v EQCHECK_DIR=$(ECO1_DIR)/eqcheck
