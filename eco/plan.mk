# ECO plan report

# The rules take no file prerequisites, because the ECO netlist's rule would
# copy and synthesize the patched sources again whenever a script is newer.
# Every input is tested instead, and a missing one fails the rule.
ECO_PLAN_BUILD = build/eco_plan
ECO_PLAN_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ECO_PLAN_INPUTS = $(ECO_NETLIST) $(PNR_DIR)/final.v $(ECO_PLAN_LIBERTY) $(ECO_REGISTERS) $(ECO_SPARE_EDITS) \
  $(ECO_PNR)/eco_spares.txt $(ECO_PNR)/eco_nets.txt
ECO_PLAN = python3 scripts/eco_plan.py --new $(ECO_NETLIST) --start $(PNR_DIR)/final.v --liberty $(ECO_PLAN_LIBERTY) \
  --registers $(ECO_REGISTERS) --edits $(ECO_SPARE_EDITS) --spares $(ECO_PNR)/eco_spares.txt \
  --nets $(ECO_PNR)/eco_nets.txt

.PHONY: eco-plan-report eco-plan-negative

eco-plan-report:
	@test -n "$(ECO_SPARE_EDITS)" || { echo "$@: FAILED, $(ECO_CASE) has no spares.txt"; exit 1; }
	@$(call eco_need,$(ECO_PLAN_INPUTS) $(ECO_PNR)/final.v)
	@$(ECO_PLAN) --eco $(ECO_PNR)/final.v --output $(ECO_PNR)/eco_plan.txt

# The start netlist lacks the edits, so the function check must find mismatches on it
ECO_PLAN_NEGATIVE = $(ECO_PLAN_BUILD)/$(ECO_NAME)_negative
eco-plan-negative:
	@test -n "$(ECO_SPARE_EDITS)" || { echo "$@: FAILED, $(ECO_CASE) has no spares.txt"; exit 1; }
	@$(call eco_need,$(ECO_PLAN_INPUTS))
	@mkdir -p $(ECO_PLAN_BUILD)
	@echo "$@: checking the edits on the start netlist $(PNR_DIR)/final.v, which must fail"
	@if $(ECO_PLAN) --eco $(PNR_DIR)/final.v --output $(ECO_PLAN_NEGATIVE).txt > $(ECO_PLAN_NEGATIVE).log 2>&1; then \
	  cat $(ECO_PLAN_NEGATIVE).log; echo "$@: FAILED, the check passed the start netlist"; exit 1; fi
	@grep -E '^plan: .*(mismatches|FAILED)' $(ECO_PLAN_NEGATIVE).log
	@grep -qE '^plan: [1-9][0-9]* mismatches of' $(ECO_PLAN_NEGATIVE).log \
	  || { echo "$@: FAILED, the check stopped without finding a mismatch"; exit 1; }
	@echo "$@: PASS, the function check fails the start netlist"
