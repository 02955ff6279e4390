# Checks bound into the design for testbench runs

ASSERT_DIR ?= build/window_ports
ASSERT_FILES := sim/assertions/wtrs_pix_in_assert.sv
ASSERT_TESTS ?= workload window
ASSERT_NEGATIVE := tests/cases/window/group_first_inside_line.sv

.PHONY: group-first-assert group-first-assert-negative

# Run the locked testbench as the project builds it, with the check bound into the pixel input
group-first-assert:
	@dir=$(ASSERT_DIR)/bench; mkdir -p $$dir; \
	  printf '%s\n' $(BENCH_SOURCES) > $$dir/files.txt; \
	  for file in $(ASSERT_FILES); do grep -qx $$file $$dir/files.txt \
	    || { echo "group-first-assert: FAILED, the bench sources lack $$file"; exit 1; }; done; \
	  echo "group-first-assert: building the testbench with $(ASSERT_FILES), log in $$dir/build.log"; \
	  $(VERILATOR) $(VERILATOR_FLAGS) -DFUNCTIONAL --top-module wainscot_trs_tb -Mdir $$dir/obj \
	    $$(cat $$dir/files.txt) > $$dir/build.log 2>&1 || { tail -n 20 $$dir/build.log; echo "group-first-assert: FAILED, no build"; exit 1; }; \
	  failed=0; \
	  for test in $(ASSERT_TESTS); do \
	    $$dir/obj/Vwainscot_trs_tb +test=$$test +period_ns=$(SIM_PERIOD_NS) > $$dir/$$test.log 2>&1; status=$$?; \
	    summary=$$(grep '^group_first check:' $$dir/$$test.log | tail -n 1); \
	    echo "group-first-assert: $$test exit $$status, $$(grep -m 1 '^BENCH' $$dir/$$test.log), $${summary:-no summary}"; \
	    echo "$$summary" | grep -q ' [1-9][0-9]* cycles checked, [1-9][0-9]* first groups taken, 0 inside a line$$' \
	      && test $$status -eq 0 && grep -q '^BENCH PASS' $$dir/$$test.log || failed=1; \
	  done; \
	  test $$failed -eq 0 || { echo "group-first-assert: FAILED"; exit 1; }; \
	  echo "group-first-assert: PASS, $(words $(ASSERT_TESTS)) runs"

# The check must fire once group_first is forced inside a line
group-first-assert-negative:
	@dir=$(ASSERT_DIR)/assert_negative; rm -rf $$dir && mkdir -p $$dir; \
	  echo "group-first-assert-negative: $(ASSERT_NEGATIVE), log in $$dir/run.log"; \
	  $(VERILATOR) $(VERILATOR_FLAGS) -DFUNCTIONAL --top-module group_first_inside_line -Mdir $$dir/obj \
	    rtl/wtrs_pkg.sv sim/models/sg13g2_slgcp_1.sv rtl/wtrs_clock_gate.sv rtl/wtrs_pix_in.sv \
	    $(ASSERT_FILES) $(ASSERT_NEGATIVE) > $$dir/build.log 2>&1 \
	    || { tail -n 20 $$dir/build.log; echo "group-first-assert-negative: FAILED, no build"; exit 1; }; \
	  $$dir/obj/Vgroup_first_inside_line > $$dir/run.log 2>&1; status=$$?; \
	  grep 'group_first' $$dir/run.log | head -n 5; \
	  if test $$status -ne 0 && grep -q 'group_first offered inside a line' $$dir/run.log \
	    && grep -q '^group_first_inside_line: forcing' $$dir/run.log; then \
	    echo "group-first-assert-negative: PASS, the check fired, as it must"; \
	  else echo "group-first-assert-negative: FAILED, exit $$status without the check firing"; exit 1; fi
