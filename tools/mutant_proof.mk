# Mutant proofs with gatesyn and eqcheck

MUTANT_CASES := tests/cases/mutants/cases.txt
MUTANT_DIR ?= build/mutant_proof
MUTANT_BUDGET_S ?= 900
MUTANT_THREADS ?= 4
MUTANT_ONLY ?=

.PHONY: mutant-proofs

# Each case must end as listed: equal is exit 0, differ is exit 1. No answer (exit 2) or
# a failed setup counts as a failure either way.
mutant-proofs:
	@passed=0; failed=0; failures=""; \
	  while read -r name expected banks; do \
	    case "$$name" in ''|\#*) continue ;; esac; \
	    if test -n "$(MUTANT_ONLY)" && ! echo " $(MUTANT_ONLY) " | grep -q " $$name "; then continue; fi; \
	    case "$$expected" in equal) wanted=0 ;; differ) wanted=1 ;; \
	      *) echo "mutant-proofs: $$name has no outcome equal or differ"; exit 1 ;; esac; \
	    bash tools/mutant_proof/prove.sh $$name $$banks $(MUTANT_DIR)/$$name $(MUTANT_BUDGET_S) $(MUTANT_THREADS) < /dev/null; \
	    status=$$?; \
	    if test $$status -eq $$wanted; then \
	      passed=$$((passed + 1)); echo "mutant-proofs: $$name $$expected, as expected"; \
	    else \
	      failed=$$((failed + 1)); failures="$$failures $$name"; \
	      echo "mutant-proofs: $$name FAILED, expected $$expected, exit $$status"; \
	    fi; \
	  done < $(MUTANT_CASES); \
	  test $$((passed + failed)) -gt 0 || { echo "mutant-proofs: no case ran"; exit 1; }; \
	  test -z "$$failures" || echo "mutant-proofs: failed:$$failures"; \
	  echo "mutant-proofs: $$passed passed, $$failed failed"; \
	  test $$failed -eq 0
