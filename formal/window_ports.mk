# Port proof of the cross-scan window

WINDOW_PORTS_BASE ?= cb91014
WINDOW_PORTS_DIR ?= build/window_ports
WINDOW_PORTS_BUDGET_S ?= 900
WINDOW_PORTS_DEPTH ?= 1
WINDOW_PORTS_BMC_DEPTH ?= 12
WINDOW_PORTS_NEGATIVE ?= tests/cases/window/low_groups_held.sed

.PHONY: window-port-proof window-port-proof-negative

# The present resampler must match the earlier one at every port in every cycle
window-port-proof:
	@git cat-file -e $(WINDOW_PORTS_BASE)^{commit} 2>/dev/null || git fetch -q --unshallow 2>/dev/null || true
	@bash formal/window_ports/prove.sh rtl/wtrs_xs_resampler.sv $(WINDOW_PORTS_DIR)/proof \
	  $(WINDOW_PORTS_BUDGET_S) $(WINDOW_PORTS_DEPTH) $(WINDOW_PORTS_BMC_DEPTH) $(WINDOW_PORTS_BASE)

# The proof must find a port difference once the low groups never shift
window-port-proof-negative:
	@dir=$(WINDOW_PORTS_DIR)/negative; rm -rf $$dir && mkdir -p $$dir \
	  && sed -f $(WINDOW_PORTS_NEGATIVE) rtl/wtrs_xs_resampler.sv > $$dir/wtrs_xs_resampler.sv \
	  || { echo "window-port-proof-negative: FAILED, no copy of the resampler"; exit 1; }; \
	  ! cmp -s rtl/wtrs_xs_resampler.sv $$dir/wtrs_xs_resampler.sv \
	    || { echo "window-port-proof-negative: FAILED, $(WINDOW_PORTS_NEGATIVE) changes nothing"; exit 1; }; \
	  echo "window-port-proof-negative: present form with $(WINDOW_PORTS_NEGATIVE)"; \
	  WINDOW_PORTS_LABEL=window-port-proof-negative bash formal/window_ports/prove.sh $$dir/wtrs_xs_resampler.sv \
	    $$dir/proof $(WINDOW_PORTS_BUDGET_S) $(WINDOW_PORTS_DEPTH) $(WINDOW_PORTS_BMC_DEPTH) $(WINDOW_PORTS_BASE); \
	  status=$$?; \
	  if test $$status -eq 1; then echo "window-port-proof-negative: PASS, the proof failed, as it must"; \
	  else echo "window-port-proof-negative: FAILED, the proof ended with exit $$status instead of 1"; exit 1; fi
