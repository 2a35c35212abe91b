# Garbage captures after a reset asserts, included by the top-level Makefile after tests/tests.mk

.PHONY: reset-garbage reset-garbage-bad

RESET_GARBAGE_DIR := $(TEST_DIR)/reset_garbage
RESET_GARBAGE_SPOTS := 16
# Core edges after a synchronizer output falls at which a capture may be
# garbage: the constraints give these paths 2 core cycles
RESET_GARBAGE_EDGES := 1
# The sign-off's runs that hold any of these tests are taken with their seeds
RESET_GARBAGE_TESTS := half_reset quarter_reset core_reset core_reset_stale resets fixup_half_edge
# The half reset asserts alone only in half_reset. At power-up and in resets
# it comes with the core and quarter resets, which hold the registers of the
# half groups cleared, so those groups would take nothing there.
RESET_GARBAGE_HALF_TEST := half_reset
RESET_GARBAGE_HALF_GROUPS := lanes fixup spot_inputs
RESET_GARBAGE_CORE_GROUPS := banks delay_lines
# Together: the registers and memories of the claims, one run each
RESET_GARBAGE_HALF_ALL := lanes,fixup,spot_inputs,banks,delay_lines
RESET_GARBAGE_CORE_ALL := banks,delay_lines

# One bench run with the injector bound in, from SOURCE_ROOT
# $(call reset_garbage_run,SOURCE_ROOT,PLUSARGS)
reset_garbage_run = cd $(1) && \
  $(call simulate,tb/nzara_dil_tb.f,tb/reset_garbage.sv,nzara_dil_tb,\
  +define+NZARA_SPOTS=$(RESET_GARBAGE_SPOTS) +reset_garbage_edges=$(RESET_GARBAGE_EDGES) $(2)) < /dev/null

# A run passes on exit 0 with both verdicts PASS and no mismatch line, so an
# injection group that took nothing fails it.
reset_garbage_passed = [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && grep -qx 'RESET GARBAGE PASS' $$log \
  && ! grep -q '^MISMATCH' $$log

reset-garbage:
	@rm -rf $(RESET_GARBAGE_DIR)/runs
	@mkdir -p $(RESET_GARBAGE_DIR)/runs
	@dir=$(RESET_GARBAGE_DIR)/runs; \
	python3 -c 'import json, sys; tests = set(sys.argv[1:]); \
	  runs = json.load(open("design.json"))["bench"]["plusargs"]; \
	  print("\n".join(r for r in runs if tests & set(r.split()[0].removeprefix("+test=").split(","))))' \
	  $(RESET_GARBAGE_TESTS) > $$dir/runs.txt || { echo "reset-garbage: no runs read from design.json"; exit 1; }; \
	start=$$(date +%s); \
	runs=0; failed=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed -e 's/^+test=\([^ ]*\) +seed=\([0-9]*\).*/\1 seed \2/'); \
	  case ",$${plusargs%% *}," in \
	    *,+test=$(RESET_GARBAGE_HALF_TEST),*|*,$(RESET_GARBAGE_HALF_TEST),*) \
	      sets="$(RESET_GARBAGE_HALF_GROUPS) $(RESET_GARBAGE_CORE_GROUPS) $(RESET_GARBAGE_HALF_ALL)";; \
	    *) sets="$(RESET_GARBAGE_CORE_GROUPS) $(RESET_GARBAGE_CORE_ALL)";; \
	  esac; \
	  for groups in $$sets; do \
	    runs=$$((runs + 1)); \
	    log=$$dir/run_$$runs.log; \
	    run_start=$$(date +%s); \
	    ( $(call reset_garbage_run,$(CURDIR),$$plusargs +inject_reset_garbage=$$groups) ) > $$log 2>&1; \
	    status=$$?; \
	    counts=$$(sed -n 's/^reset garbage: injections //p' $$log); \
	    if $(reset_garbage_passed); then verdict=passed; else verdict=failed; failed=$$((failed + 1)); fi; \
	    echo "reset-garbage $$name, $$groups: $$verdict, exit $$status, injections $${counts:-missing}, $$(( $$(date +%s) - run_start )) s"; \
	    if [ $$verdict = failed ]; then \
	      grep -E '^MISMATCH|error' $$log | head -3 | sed 's/^/  /'; \
	      echo "  $$(grep -x 'BENCH [A-Z]*' $$log), $$(grep -x 'RESET GARBAGE [A-Z]*' $$log), log in $$log"; \
	    fi; \
	  done; \
	done < $$dir/runs.txt; \
	test $$runs -gt 0 || { echo "reset-garbage: no run names one of $(RESET_GARBAGE_TESTS)"; exit 1; }; \
	echo "reset-garbage: $$((runs - failed)) of $$runs runs passed, $(RESET_GARBAGE_EDGES) garbage edges, $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0

# Four faulty inputs, beside the unchanged lanes (the control run). An RTL copy whose lanes take the rotated
# position even when the fix-up flags a half reset, which the bench alone
# passes because no sample is in a lane then. One whose multiplier takes an
# offset in slot 3 and whose gained register ignores the half reset, so that
# unknown spot inputs reach it. Synchronizers that release one cycle early,
# so that a 16-cycle reset port gives a 15-cycle synchronized reset. And
# garbage in the WINDOWS_DONE counter, which takes no close_event and keeps
# the garbage.
RESET_GARBAGE_BAD_RUN := +test=half_reset +seed=6
RESET_GARBAGE_MASK_LINE := ^MISMATCH reset garbage: core edge [0-9]+: lane [0-9]+ position unknown at a quarter edge$$
RESET_GARBAGE_OPERAND_LINE := ^MISMATCH reset garbage: core edge [0-9]+: lane [0-9]+ gained [0-9a-fx]+ in slot 3 with unknown spot inputs
RESET_GARBAGE_SHORT_LINE := ^MISMATCH reset garbage: core edge [0-9]+: synchronized [a-z]+ reset low for 15 core cycles$$
RESET_GARBAGE_DONE_LINE := ^MISMATCH cycle [0-9]+: WINDOWS_DONE reads [0-9]+ \([0-9a-f]+\), expected [1-9][0-9]*$$

reset-garbage-bad:
	@rm -rf $(RESET_GARBAGE_DIR)/bad
	$(call run_check,reset-garbage-bad control,$(RESET_GARBAGE_DIR)/bad/control.log,\
	  $(call reset_garbage_run,$(CURDIR),$(RESET_GARBAGE_BAD_RUN) +inject_reset_garbage=lanes) && \
	  grep -qx 'BENCH PASS' $(RESET_GARBAGE_DIR)/bad/control.log && ! grep -q '^MISMATCH' $(RESET_GARBAGE_DIR)/bad/control.log,\
	  RESET GARBAGE PASS)
	@mkdir -p $(RESET_GARBAGE_DIR)/bad/copy
	@cp -r rtl tb $(RESET_GARBAGE_DIR)/bad/copy/
	@sed -i -f tests/cases/reset_garbage_position_mask.sed $(RESET_GARBAGE_DIR)/bad/copy/rtl/spot_lane.sv
	@! cmp -s rtl/spot_lane.sv $(RESET_GARBAGE_DIR)/bad/copy/rtl/spot_lane.sv \
	  || { echo "reset-garbage-bad: the position lines were not found in rtl/spot_lane.sv"; exit 1; }
	$(call expect_failure,reset-garbage-bad position_mask,$(RESET_GARBAGE_DIR)/bad/position_mask.log,\
	  $(call reset_garbage_run,$(RESET_GARBAGE_DIR)/bad/copy,$(RESET_GARBAGE_BAD_RUN) +inject_reset_garbage=lanes); \
	  ! grep -qx 'RESET GARBAGE FAIL' $(abspath $(RESET_GARBAGE_DIR))/bad/position_mask.log,\
	  $(RESET_GARBAGE_MASK_LINE))
	@rm -rf $(RESET_GARBAGE_DIR)/bad/copy
	@mkdir -p $(RESET_GARBAGE_DIR)/bad/copy
	@cp -r rtl tb $(RESET_GARBAGE_DIR)/bad/copy/
	@sed -i -f tests/cases/reset_garbage_operand_select.sed $(RESET_GARBAGE_DIR)/bad/copy/rtl/spot_lane.sv
	@test $$(diff rtl/spot_lane.sv $(RESET_GARBAGE_DIR)/bad/copy/rtl/spot_lane.sv | grep -c '^>') -eq 2 \
	  || { echo "reset-garbage-bad: the operand and gained lines were not found in rtl/spot_lane.sv"; exit 1; }
	$(call expect_failure,reset-garbage-bad operand_select,$(RESET_GARBAGE_DIR)/bad/operand_select.log,\
	  $(call reset_garbage_run,$(RESET_GARBAGE_DIR)/bad/copy,$(RESET_GARBAGE_BAD_RUN) +inject_reset_garbage=spot_inputs); \
	  ! grep -qx 'RESET GARBAGE FAIL' $(abspath $(RESET_GARBAGE_DIR))/bad/operand_select.log,\
	  $(RESET_GARBAGE_OPERAND_LINE))
	@rm -rf $(RESET_GARBAGE_DIR)/bad/copy
	@mkdir -p $(RESET_GARBAGE_DIR)/bad/copy
	@cp -r rtl tb $(RESET_GARBAGE_DIR)/bad/copy/
	@sed -i -f tests/cases/reset_garbage_sync_short.sed $(RESET_GARBAGE_DIR)/bad/copy/rtl/sync_cell.sv
	@! cmp -s rtl/sync_cell.sv $(RESET_GARBAGE_DIR)/bad/copy/rtl/sync_cell.sv \
	  || { echo "reset-garbage-bad: the stage line was not found in rtl/sync_cell.sv"; exit 1; }
	$(call expect_failure,reset-garbage-bad sync_short,$(RESET_GARBAGE_DIR)/bad/sync_short.log,\
	  $(call reset_garbage_run,$(RESET_GARBAGE_DIR)/bad/copy,$(RESET_GARBAGE_BAD_RUN) +inject_reset_garbage=banks); \
	  ! grep -qx 'RESET GARBAGE FAIL' $(abspath $(RESET_GARBAGE_DIR))/bad/sync_short.log,\
	  $(RESET_GARBAGE_SHORT_LINE))
	@rm -rf $(RESET_GARBAGE_DIR)/bad/copy
	$(call expect_failure,reset-garbage-bad done_counter,$(RESET_GARBAGE_DIR)/bad/done_counter.log,\
	  $(call reset_garbage_run,$(CURDIR),$(RESET_GARBAGE_BAD_RUN) +inject_reset_garbage=done_counter); \
	  ! grep -qx 'BENCH FAIL' $(abspath $(RESET_GARBAGE_DIR))/bad/done_counter.log,\
	  $(RESET_GARBAGE_DONE_LINE))
