# ECO equivalence with eqcheck

.PHONY: eco-equivalence

# Routed netlist of the ECO against the patched RTL
eco-equivalence:
	@$(call eco_need,$(ECO_PNR)/final.v $(ECO_DIR)/design.json)
	@$(MAKE) $(ECO_OPTIONS) equivalence DESIGN_JSON=$(ECO_DIR)/design.json SYNTH_DIR=$(ECO_SYNTH) \
	  NETLIST=$(ECO_PNR)/final.v EQCHECK_DIR=$(ECO_DIR)/eqcheck
