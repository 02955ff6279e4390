# Gate hold proofs

GATE_HOLD_UNITS ?= wtrs_is_resampler wtrs_xs_resampler wtrs_estimator
GATE_HOLD_BASE ?= 2563088
GATE_HOLD_PATCHES ?= tests/cases/gate_hold/frozen_window.patch
GATE_HOLD_DIR ?= build/gate_hold
GATE_HOLD_BUDGET_S ?= 900
GATE_HOLD_DEPTH ?= 4
GATE_HOLD_JOBS ?= 2

GATE_HOLD_CASE ?= tests/cases/gate_hold/is_window_flag_dropped.sed
GATE_HOLD_CASE_FILE ?= rtl/wtrs_is_resampler.sv
GATE_HOLD_CASE_UNIT ?= wtrs_is_resampler
GATE_HOLD_MUTANT ?= tests/cases/mutants/estimator_gate_reset.patch
GATE_HOLD_MUTANT_FILE ?= rtl/wtrs_estimator.sv
GATE_HOLD_MUTANT_UNIT ?= wtrs_estimator

.PHONY: gate-hold-proof gate-hold-proof-negative gate-hold-proof-mutant

# Each unit must hold its registers behind a closed unit gate, and equal its
# frozen RTL with the unit gate taken as a wire. Two units run at a time,
# because a k-induction job takes three processes.
gate-hold-proof:
	@set -o pipefail; rm -rf $(GATE_HOLD_DIR)/frozen $(addprefix $(GATE_HOLD_DIR)/,$(GATE_HOLD_UNITS)); \
	  mkdir -p $(GATE_HOLD_DIR)/frozen; \
	  git cat-file -e $(GATE_HOLD_BASE)^{commit} 2>/dev/null || git fetch -q --unshallow 2>/dev/null || true; \
	  git archive $(GATE_HOLD_BASE) rtl design.json | tar -x -C $(GATE_HOLD_DIR)/frozen \
	    || { echo "gate-hold-proof: FAILED, no RTL at $(GATE_HOLD_BASE)"; exit 1; }
	@for patch in $(GATE_HOLD_PATCHES); do \
	  patch --no-backup-if-mismatch -s -p1 -d $(GATE_HOLD_DIR)/frozen < $$patch \
	    || { echo "gate-hold-proof: FAILED, $$patch does not apply to the RTL of $(GATE_HOLD_BASE)"; exit 1; }; done
	@echo "gate-hold-proof: $(GATE_HOLD_UNITS), $(GATE_HOLD_BUDGET_S) s wall a unit, k-induction depth $(GATE_HOLD_DEPTH), reference $(GATE_HOLD_BASE) with $(or $(GATE_HOLD_PATCHES),no patch)"
	@printf '%s\n' $(GATE_HOLD_UNITS) | xargs -P $(GATE_HOLD_JOBS) -I UNIT \
	  bash formal/prove_unit.sh UNIT . $(GATE_HOLD_DIR)/UNIT $(GATE_HOLD_BUDGET_S) $(GATE_HOLD_DEPTH) \
	    $(GATE_HOLD_DIR)/frozen || true
	@failed=""; for unit in $(GATE_HOLD_UNITS); do \
	    test "$$(cat $(GATE_HOLD_DIR)/$$unit/result 2>/dev/null)" = 0 || failed="$$failed $$unit"; \
	  done; \
	  test -z "$$failed" || { echo "gate-hold-proof: FAILED:$$failed"; exit 1; }; \
	  echo "gate-hold-proof: PASS, $(words $(GATE_HOLD_UNITS)) units proven"

# The proof must find a counterexample once a needed term leaves the enable
gate-hold-proof-negative:
	@dir=$(GATE_HOLD_DIR)/negative; rm -rf $$dir && mkdir -p $$dir/source && cp -r design.json rtl $$dir/source/ \
	  && sed -f $(GATE_HOLD_CASE) $(GATE_HOLD_CASE_FILE) > $$dir/source/$(GATE_HOLD_CASE_FILE) \
	  || { echo "gate-hold-proof-negative: FAILED, no copy of the RTL"; exit 1; }; \
	  ! cmp -s $(GATE_HOLD_CASE_FILE) $$dir/source/$(GATE_HOLD_CASE_FILE) \
	    || { echo "gate-hold-proof-negative: FAILED, $(GATE_HOLD_CASE) changes nothing"; exit 1; }; \
	  echo "gate-hold-proof-negative: $(GATE_HOLD_CASE_UNIT) with $(GATE_HOLD_CASE)"; \
	  GATE_HOLD_LABEL=gate-hold-proof-negative bash formal/prove_unit.sh $(GATE_HOLD_CASE_UNIT) $$dir/source \
	    $$dir/proof $(GATE_HOLD_BUDGET_S) $(GATE_HOLD_DEPTH); status=$$?; \
	  if test $$status -eq 1; then echo "gate-hold-proof-negative: PASS, the proof failed, as it must"; \
	  else echo "gate-hold-proof-negative: FAILED, the proof ended with exit $$status instead of 1"; exit 1; fi

# A mutant of the unit gate must end with an answer, either way
gate-hold-proof-mutant:
	@dir=$(GATE_HOLD_DIR)/mutant; rm -rf $$dir && mkdir -p $$dir/source && cp -r design.json rtl $$dir/source/ \
	  && (cd $$dir/source/$(dir $(GATE_HOLD_MUTANT_FILE)) \
	    && patch -s $(notdir $(GATE_HOLD_MUTANT_FILE)) < $(CURDIR)/$(GATE_HOLD_MUTANT)) \
	  || { echo "gate-hold-proof-mutant: FAILED, $(GATE_HOLD_MUTANT) does not apply"; exit 1; }; \
	  echo "gate-hold-proof-mutant: $(GATE_HOLD_MUTANT_UNIT) with $(GATE_HOLD_MUTANT)"; \
	  GATE_HOLD_LABEL=gate-hold-proof-mutant bash formal/prove_unit.sh $(GATE_HOLD_MUTANT_UNIT) $$dir/source \
	    $$dir/proof $(GATE_HOLD_BUDGET_S) $(GATE_HOLD_DEPTH); status=$$?; \
	  case $$status in \
	    0) echo "gate-hold-proof-mutant: the mutant holds its registers" ;; \
	    1) echo "gate-hold-proof-mutant: the mutant loses a load, see the trace above" ;; \
	    *) echo "gate-hold-proof-mutant: FAILED, no answer (exit $$status)"; exit 1 ;; \
	  esac
