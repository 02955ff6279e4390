# Cross-scan window against its form before the power change

WINDOW_BASE ?= cb91014
WINDOW_DIR ?= build/window_diff
WINDOW_NEGATIVE ?= tests/cases/window/low_groups_held.sed
WINDOW_SOURCES := rtl/wtrs_pkg.sv sim/models/sg13g2_slgcp_1.sv rtl/wtrs_clock_gate.sv rtl/wtrs_kernel_weights.sv \
  rtl/wtrs_kernel_lane.sv rtl/wtrs_kernel_group.sv

.PHONY: window-diff window-diff-negative

# Build and run the comparison
# $(1) folder, $(2) the present form of the resampler
window_run = mkdir -p $(1) && \
  git show $(WINDOW_BASE):rtl/wtrs_xs_resampler.sv \
    | sed 's/^module wtrs_xs_resampler$$/module wtrs_xs_resampler_earlier/' > $(1)/earlier.sv && \
  grep -q '^module wtrs_xs_resampler_earlier$$' $(1)/earlier.sv && \
  echo "window-diff: $(2) against the resampler of $(WINDOW_BASE), log in $(1)/run.log" && \
  $(VERILATOR) $(VERILATOR_FLAGS) -DFUNCTIONAL --top-module wtrs_window_diff -Mdir $(1)/obj \
    $(WINDOW_SOURCES) $(2) $(1)/earlier.sv sim/window/window_diff.sv > $(1)/build.log 2>&1 \
    || { tail -n 20 $(1)/build.log; echo "window-diff: FAILED, no build"; exit 2; }; \
  $(1)/obj/Vwtrs_window_diff > $(1)/run.log 2>&1; status=$$?; grep '^window_diff:' $(1)/run.log; \
  test $$status -eq 0 && grep -q '^window_diff: PASS' $(1)/run.log

window-diff:
	@rm -rf $(WINDOW_DIR)/present
	@$(call window_run,$(WINDOW_DIR)/present,rtl/wtrs_xs_resampler.sv)

# The comparison must fail on a window whose low groups never shift
window-diff-negative:
	@rm -rf $(WINDOW_DIR)/negative && mkdir -p $(WINDOW_DIR)/negative
	@sed -f $(WINDOW_NEGATIVE) rtl/wtrs_xs_resampler.sv > $(WINDOW_DIR)/negative/wtrs_xs_resampler.sv
	@! cmp -s rtl/wtrs_xs_resampler.sv $(WINDOW_DIR)/negative/wtrs_xs_resampler.sv \
	  || { echo "window-diff-negative: FAILED, $(WINDOW_NEGATIVE) changes nothing"; exit 1; }
	@$(call window_run,$(WINDOW_DIR)/negative,$(WINDOW_DIR)/negative/wtrs_xs_resampler.sv); status=$$?; \
	  if test $$status -eq 1; then echo "window-diff-negative: PASS, the outputs differ, as they must"; \
	  else echo "window-diff-negative: FAILED, the comparison ended with $$status instead of 1"; exit 1; fi
