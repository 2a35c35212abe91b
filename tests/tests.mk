# Own simulation checks, included by the top-level Makefile

TEST_DIR := build/tests
TEST_CHECKPOINT := build/flow/place/place.odb
TEST_CHAINS := build/flow/place/scan_chains.txt
TEST_ORDER := build/flow/place/scan_order.txt
TEST_NETLIST := $(TEST_DIR)/netlist/nzara_dil.v
GATE_MODELS := tests/gate_models.f
KIT_PRIMITIVES := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
SPOTS_VARIANTS := 8 10 13 16

.PHONY: tests netlist scan-shift scan-shift-bad four-state four-state-bad \
        divider-phase divider-phase-bad sim-spots sim-spots-bad \
        head-latency head-latency-bad readout-ready-bad

tests: scan-shift scan-shift-bad four-state four-state-bad \
       divider-phase divider-phase-bad sim-spots sim-spots-bad \
       head-latency head-latency-bad readout-ready-bad \
       release21-diff release21-diff-bad lane-schedule-bad

# A run passes when it exits 0 and prints its pass line.
# $(call run_check,NAME,LOG,COMMAND,PASS_LINE)
define run_check
	@mkdir -p $(dir $(strip $(2)))
	@echo "$(strip $(1)): running, log in $(strip $(2))"; \
	start=$$(date +%s); \
	( $(3) ) > $(2) 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ] && grep -qx '$(strip $(4))' $(2); then \
	  echo "$(strip $(1)): passed in $$seconds s"; \
	else \
	  echo "$(strip $(1)): failed, exit $$status, $$seconds s"; \
	  tail -15 $(2); \
	  exit 1; \
	fi
endef

# A run on a faulty input passes when it fails with the expected line.
# $(call expect_failure,NAME,LOG,COMMAND,FAILURE_PATTERN)
define expect_failure
	@mkdir -p $(dir $(strip $(2)))
	@echo "$(strip $(1)): running on a faulty input, log in $(strip $(2))"; \
	( $(3) ) > $(2) 2>&1; \
	status=$$?; \
	grep -E '$(strip $(4))' $(2) | head -3; \
	if [ $$status -ne 0 ] && grep -qE '$(strip $(4))' $(2); then \
	  echo "$(strip $(1)): the check failed on the faulty input, exit $$status"; \
	else \
	  echo "$(strip $(1)): the check did not fail on the faulty input, exit $$status"; \
	  exit 1; \
	fi
endef

# ---------------------------------------------------------------------------
# Netlist of a layout checkpoint
# ---------------------------------------------------------------------------

# Written on every call, as the checkpoint can be given on the command line
netlist:
	@test -f $(TEST_CHECKPOINT) || { echo "netlist: no checkpoint $(TEST_CHECKPOINT)"; exit 1; }
	@mkdir -p $(TEST_DIR)/netlist
	@env CHECKPOINT=$(TEST_CHECKPOINT) NETLIST=$(TEST_NETLIST) \
	  $(NETLIST_WRITER) scripts/write_netlist.tcl > $(TEST_DIR)/netlist/write_netlist.log 2>&1 \
	  || { echo "netlist: failed"; tail -5 $(TEST_DIR)/netlist/write_netlist.log; exit 1; }
	@echo "netlist: $(TEST_NETLIST) from $(TEST_CHECKPOINT)"

# ---------------------------------------------------------------------------
# Scan shift through every chain
# ---------------------------------------------------------------------------

scan-shift: netlist
	@test -f $(TEST_CHAINS) || { echo "scan-shift: no chain summary $(TEST_CHAINS)"; exit 1; }
	$(call run_check,scan-shift,$(TEST_DIR)/scan_shift/run.log,\
	  $(call simulate,$(GATE_MODELS),$(TEST_NETLIST) tests/scan_shift_tb.sv,scan_shift_tb,+chains=$(TEST_CHAINS)),\
	  SCAN SHIFT PASS)

# Swaps the scan inputs of the two flops named first and second. The file is
# read twice: first for their scan input pins, then to write the copy.
define swap_scan_inputs
$$1 ~ /^(sg13g2_|RM_)/ { instance = $$2; sub(/^\\/, "", instance) }
NR == FNR {
  if ((instance == first || instance == second) && match($$0, /\.SCD\([^)]*\)/))
    pin[instance] = substr($$0, RSTART, RLENGTH)
  next
}
(instance == first || instance == second) && match($$0, /\.SCD\([^)]*\)/) {
  $$0 = substr($$0, 1, RSTART - 1) pin[instance == first ? second : first] substr($$0, RSTART + RLENGTH)
}
{ print }
endef
export swap_scan_inputs

# The 100th and 103rd flops of chain 5 swap their scan inputs, which cuts
# three flops out of the chain into a loop of their own.
scan-shift-bad: netlist
	@mkdir -p $(TEST_DIR)/scan_shift_bad
	@first=$$(awk '$$1 == 5 && ++count == 100 { print $$2 }' $(TEST_ORDER)); \
	second=$$(awk '$$1 == 5 && ++count == 103 { print $$2 }' $(TEST_ORDER)); \
	test -n "$$first" && test -n "$$second" || { echo "scan-shift-bad: chain 5 too short"; exit 1; }; \
	awk -v first="$$first" -v second="$$second" "$$swap_scan_inputs" \
	  $(TEST_NETLIST) $(TEST_NETLIST) > $(TEST_DIR)/scan_shift_bad/swapped.v; \
	changed=$$(diff $(TEST_NETLIST) $(TEST_DIR)/scan_shift_bad/swapped.v | grep -c '^>'); \
	echo "scan-shift-bad: scan inputs of $$first and $$second swapped, $$changed lines changed"; \
	test "$$changed" -eq 2 || { echo "scan-shift-bad: the swap did not apply"; exit 1; }
	$(call expect_failure,scan-shift-bad,$(TEST_DIR)/scan_shift_bad/run.log,\
	  $(call simulate,$(GATE_MODELS),$(TEST_DIR)/scan_shift_bad/swapped.v tests/scan_shift_tb.sv,scan_shift_tb,+chains=$(TEST_CHAINS)),\
	  ^MISMATCH chain 5 shift)
	@rm -f $(TEST_DIR)/scan_shift_bad/swapped.v

# ---------------------------------------------------------------------------
# Unknown control outputs after reset
# ---------------------------------------------------------------------------

four-state: netlist
	$(call run_check,four-state rtl,$(TEST_DIR)/four_state/rtl.log,\
	  $(call simulate,rtl/files.f $(GATE_MODELS),tests/four_state_tb.sv,four_state_tb),\
	  FOUR STATE PASS)
	$(call run_check,four-state netlist,$(TEST_DIR)/four_state/netlist.log,\
	  $(call simulate,$(GATE_MODELS),$(TEST_NETLIST) tests/four_state_tb.sv,four_state_tb),\
	  FOUR STATE PASS)

# An RTL copy in which axi_bvalid's register has no reset
four-state-bad:
	@rm -rf $(TEST_DIR)/four_state_bad/copy
	@mkdir -p $(TEST_DIR)/four_state_bad/copy
	@cp -r rtl $(TEST_DIR)/four_state_bad/copy/
	@sed -i "/^      bvalid_q <= 1'b0;$$/d" $(TEST_DIR)/four_state_bad/copy/rtl/axi_regs.sv
	@! cmp -s rtl/axi_regs.sv $(TEST_DIR)/four_state_bad/copy/rtl/axi_regs.sv \
	  || { echo "four-state-bad: the reset line was not found"; exit 1; }
	$(call expect_failure,four-state-bad,$(TEST_DIR)/four_state_bad/run.log,\
	  cd $(TEST_DIR)/four_state_bad/copy && \
	  $(call simulate,rtl/files.f $(CURDIR)/$(GATE_MODELS),$(CURDIR)/tests/four_state_tb.sv,four_state_tb),\
	  ^UNKNOWN cycle [0-9]+: axi_bvalid)
	@rm -rf $(TEST_DIR)/four_state_bad/copy

# ---------------------------------------------------------------------------
# Divider phase after each core reset
# ---------------------------------------------------------------------------

# On the netlist the bench sees the clock and reset unit through a module of
# the same name that reaches into the flat netlist.
DIVIDER_SEED := 1
DIVIDER_STARTS := 16
DIVIDER_PLUSARGS = +seed=$(DIVIDER_SEED) +starts=$(DIVIDER_STARTS)

divider-phase: netlist
	$(call run_check,divider-phase rtl,$(TEST_DIR)/divider_phase/rtl.log,\
	  $(call simulate,rtl/files.f $(GATE_MODELS),tests/divider_phase_tb.sv,divider_phase_tb,$(DIVIDER_PLUSARGS)),\
	  DIVIDER PHASE PASS)
	$(call run_check,divider-phase netlist,$(TEST_DIR)/divider_phase/netlist.log,\
	  $(call simulate,$(GATE_MODELS),$(TEST_NETLIST) tests/clock_reset_in_netlist.sv tests/divider_phase_tb.sv,divider_phase_tb,$(DIVIDER_PLUSARGS)),\
	  DIVIDER PHASE PASS)

# RTL copies whose quarter divider leaves reset one core cycle late, and
# whose dividers stop at once without waiting for the end of a quarter cycle
# $(call divider_mutant,NAME,SED_SCRIPT,FAILURE_PATTERN)
define divider_mutant
	@rm -rf $(TEST_DIR)/divider_phase_bad/$(1)
	@mkdir -p $(TEST_DIR)/divider_phase_bad/$(1)
	@cp -r rtl $(TEST_DIR)/divider_phase_bad/$(1)/
	@sed -i '$(2)' $(TEST_DIR)/divider_phase_bad/$(1)/rtl/clock_reset.sv
	@! cmp -s rtl/clock_reset.sv $(TEST_DIR)/divider_phase_bad/$(1)/rtl/clock_reset.sv \
	  || { echo "divider-phase-bad: the line for $(1) was not found"; exit 1; }
	$(call expect_failure,divider-phase-bad $(1),$(TEST_DIR)/divider_phase_bad/$(1).log,\
	  cd $(TEST_DIR)/divider_phase_bad/$(1) && \
	  $(call simulate,rtl/files.f $(CURDIR)/$(GATE_MODELS),$(CURDIR)/tests/divider_phase_tb.sv,divider_phase_tb,$(DIVIDER_PLUSARGS)),\
	  $(3))
	@rm -rf $(TEST_DIR)/divider_phase_bad/$(1)
endef

divider-phase-bad:
	$(call divider_mutant,late_quarter,s/^  assign quarter_next = ~divider_hold & (half_q ~^ quarter_q);$$/  assign quarter_next = ~divider_hold \& (half_q ^ quarter_q);/,^ERROR quarter_clk after release)
	$(call divider_mutant,early_stop,s/^  assign divider_hold = .*;$$/  assign divider_hold = ~core_reset_n;/,^ERROR (half|quarter)_clk high for)

# ---------------------------------------------------------------------------
# Top-level bench at several SPOTS values
# ---------------------------------------------------------------------------

# $(call spots_run,NAME,SOURCE_ROOT,BUILD_DIR,SPOTS)
define spots_run
	dir=$(3); \
	rm -rf $$dir; \
	mkdir -p $$dir; \
	start=$$(date +%s); \
	( cd $(2) && $(call verilate,tb/nzara_dil_tb.f,$(KIT_PRIMITIVES),nzara_dil_tb,NZARA_SPOTS=$(4),$(abspath $(3))) ) \
	  > $$dir/build.log 2>&1 || { echo "$(1): build failed"; tail -5 $$dir/build.log; exit 1; }; \
	( cd $(2) && $(abspath $(3))/nzara_dil_tb +test=workload ) > $$dir/run.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	figure=$$(sed -n 's/^FIGURE samples_per_quarter //p' $$dir/run.log); \
	per_spot=$$(sed -n 's/^FIGURE samples_per_spot_per_quarter //p' $$dir/run.log); \
	echo "$(1): exit $$status, samples_per_quarter $${figure:-missing}, samples_per_spot_per_quarter $${per_spot:-missing}, $$(grep -x 'BENCH [A-Z]*' $$dir/run.log | tail -1), $$seconds s"
endef

# A figure that is missing or not a number fails the comparison.
# $(call figure_is,VARIABLE,VALUE)
figure_is = awk -v figure="$$$(1)" -v expected=$(2) \
  'BEGIN { exit !(figure ~ /^[0-9]+(\.[0-9]+)?$$/ && figure + 0 == expected + 0) }'

sim-spots:
	@for spots in $(SPOTS_VARIANTS); do \
	  $(call spots_run,sim-spots $$spots,$(CURDIR),$(TEST_DIR)/spots/$$spots,$$spots); \
	  if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $$dir/run.log || grep -q 'BENCH FAIL' $$dir/run.log \
	     || ! $(call figure_is,figure,$$spots) || ! $(call figure_is,per_spot,1); then \
	    echo "sim-spots $$spots: failed, log in $$dir/run.log"; \
	    exit 1; \
	  fi; \
	done; \
	echo "sim-spots: passed at SPOTS = $(SPOTS_VARIANTS)"

# An RTL copy that frames SPOTS / 4 slots, rounded down, at SPOTS = 10
sim-spots-bad:
	@rm -rf $(TEST_DIR)/spots_bad/copy
	@mkdir -p $(TEST_DIR)/spots_bad/copy
	@cp -r rtl tb $(TEST_DIR)/spots_bad/copy/
	@sed -i 's|^  localparam int SLOTS = (SPOTS + 3) / 4;$$|  localparam int SLOTS = SPOTS / 4;|' \
	  $(TEST_DIR)/spots_bad/copy/rtl/deinterleaver.sv
	@! cmp -s rtl/deinterleaver.sv $(TEST_DIR)/spots_bad/copy/rtl/deinterleaver.sv \
	  || { echo "sim-spots-bad: the slot count was not found"; exit 1; }
	@$(call spots_run,sim-spots-bad 10,$(TEST_DIR)/spots_bad/copy,$(TEST_DIR)/spots_bad/10,10); \
	rm -rf $(TEST_DIR)/spots_bad/copy; \
	if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $$dir/run.log \
	   || ! $(call figure_is,figure,10) || ! $(call figure_is,per_spot,1); then \
	  echo "sim-spots-bad: the check failed on the faulty input"; \
	else \
	  echo "sim-spots-bad: the check did not fail on the faulty input"; \
	  exit 1; \
	fi

# ---------------------------------------------------------------------------
# Queue head to bank write
# ---------------------------------------------------------------------------

# The bench file list binds a checker into each merge engine that times every
# operation reaching the head of an empty queue. Each run of the sign-off
# bench is repeated with it, since the sign-off builds the bench without it.
HEAD_LATENCY_LINE := ^head to bank write: [1-9][0-9]* operations met an empty queue, .* 0 over$$

head-latency:
	@dir=$(TEST_DIR)/head_latency; \
	rm -rf $$dir; \
	mkdir -p $$dir; \
	$(call verilate,tb/nzara_dil_tb.f,$(KIT_PRIMITIVES),nzara_dil_tb,,$(abspath $(TEST_DIR))/head_latency) \
	  > $$dir/build.log 2>&1 || { echo "head-latency: build failed"; tail -5 $$dir/build.log; exit 1; }; \
	python3 -c 'import json, sys; print("\n".join(json.load(sys.stdin)["bench"]["plusargs"]))' \
	  < design.json > $$dir/runs.txt || { echo "head-latency: no runs in design.json"; exit 1; }; \
	runs=0; \
	while read -r plusargs; do \
	  runs=$$((runs + 1)); \
	  $$dir/nzara_dil_tb $$plusargs < /dev/null > $$dir/run_$$runs.log 2>&1; \
	  status=$$?; \
	  echo "head-latency $$plusargs: exit $$status, $$(grep '^head to bank write' $$dir/run_$$runs.log)"; \
	  if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $$dir/run_$$runs.log || grep -q 'BENCH FAIL' $$dir/run_$$runs.log \
	     || ! grep -qE '$(HEAD_LATENCY_LINE)' $$dir/run_$$runs.log; then \
	    echo "head-latency: failed, log in $$dir/run_$$runs.log"; \
	    exit 1; \
	  fi; \
	done < $$dir/runs.txt; \
	test $$runs -gt 0 || { echo "head-latency: no runs in design.json"; exit 1; }; \
	echo "head-latency: passed in $$runs runs"

# An RTL copy with three more register stages between queue head and Issue,
# seven core cycles in all. Two more stages (six cycles) still pass.
head-latency-bad:
	@rm -rf $(TEST_DIR)/head_latency_bad/copy
	@mkdir -p $(TEST_DIR)/head_latency_bad/copy
	@cp -r rtl tb $(TEST_DIR)/head_latency_bad/copy/
	@sed -i -f tests/cases/head_latency_bad.sed $(TEST_DIR)/head_latency_bad/copy/rtl/merge_engine.sv
	@grep -q 'late_operation\[2\]\.sum' $(TEST_DIR)/head_latency_bad/copy/rtl/merge_engine.sv \
	  || { echo "head-latency-bad: the issue stage was not found"; exit 1; }
	@$(call spots_run,head-latency-bad 10,$(TEST_DIR)/head_latency_bad/copy,$(TEST_DIR)/head_latency_bad/10,10); \
	rm -rf $(TEST_DIR)/head_latency_bad/copy; \
	grep -E 'queue head to bank write [0-9]+ core cycles, over the budget' $$dir/run.log | head -3; \
	if grep -qx 'BENCH FAIL' $$dir/run.log \
	   && grep -qE 'queue head to bank write [0-9]+ core cycles, over the budget' $$dir/run.log; then \
	  echo "head-latency-bad: the check failed on the faulty input"; \
	else \
	  echo "head-latency-bad: the check did not fail on the faulty input"; \
	  exit 1; \
	fi

# ---------------------------------------------------------------------------
# Readout waits for the banks of each beat
# ---------------------------------------------------------------------------

# An RTL copy in which bank 1 counts as ready for its own beats without their
# entries. The collisions run reads buffers while the merge load makes each
# bank of that half in turn the slowest, so a beat leaves with stale data.
READOUT_READY_RUN := +test=collisions +seed=9
READOUT_READY_LINE := ^MISMATCH cycle [0-9]+: window [0-9]+ \(tag [01], origin .*\) cell \([0-9]+, [0-9]+\): got

readout-ready-bad:
	@rm -rf $(TEST_DIR)/readout_ready_bad
	@mkdir -p $(TEST_DIR)/readout_ready_bad/copy
	@cp -r rtl tb $(TEST_DIR)/readout_ready_bad/copy/
	@sed -i -f tests/cases/readout_ready_bad.sed $(TEST_DIR)/readout_ready_bad/copy/rtl/line_readout.sv
	@grep -q 'source_beat\[0\] ^ (bank == 1)' $(TEST_DIR)/readout_ready_bad/copy/rtl/line_readout.sv \
	  || { echo "readout-ready-bad: the ready term was not found"; exit 1; }
	@dir=$(TEST_DIR)/readout_ready_bad; \
	echo "readout-ready-bad: running on a faulty input, log in $$dir/run.log"; \
	( cd $$dir/copy && \
	  $(call verilate,tb/nzara_dil_tb.f,$(KIT_PRIMITIVES),nzara_dil_tb,,$(abspath $(TEST_DIR))/readout_ready_bad/build) ) \
	  > $$dir/build.log 2>&1 || { echo "readout-ready-bad: build failed"; tail -5 $$dir/build.log; exit 1; }; \
	rm -rf $$dir/copy; \
	$$dir/build/nzara_dil_tb $(READOUT_READY_RUN) < /dev/null > $$dir/run.log 2>&1; \
	grep -E '$(READOUT_READY_LINE)' $$dir/run.log | head -3; \
	if grep -qx 'BENCH FAIL' $$dir/run.log && grep -qE '$(READOUT_READY_LINE)' $$dir/run.log; then \
	  echo "readout-ready-bad: the check failed on the faulty input"; \
	else \
	  echo "readout-ready-bad: the check did not fail on the faulty input"; \
	  exit 1; \
	fi

# ---------------------------------------------------------------------------
# Current design against release 2.1
# ---------------------------------------------------------------------------

# Release 2.1's RTL is rtl/ of its commit with that commit's bank map patch.
# It is rebuilt from a patch on the present rtl/, renamed module by module,
# so that the bench elaborates both tops together, drives them with the same
# inputs and compares every output port after every core edge. The seeds run
# side by side, RELEASE21_DIFF_JOBS at a time, each on one simulator thread.
# SPOTS=N (or RELEASE21_DIFF_SPOTS=N) chooses another spot count.
RELEASE21_COMMIT := 5ffbe43
RELEASE21_ECO_PATCH := eco/rtl.patch
RELEASE21_PATCH := tests/cases/release-2.1-rtl.patch
RELEASE21_SUMS := tests/cases/release-2.1-rtl.sums
RELEASE21_RESULT_SUMS := tests/cases/release-2.1-rtl.result.sums
RELEASE21_PREFIX := r21_
RELEASE21_DIR := $(TEST_DIR)/release21_diff
RELEASE21_DIFF_SPOTS = $(or $(SPOTS),16)
RELEASE21_DIFF_SEEDS := 1 2 3 4
# Seeds whose writes go nearly all to the offset registers
RELEASE21_DIFF_STORM_SEEDS := 3 4
RELEASE21_DIFF_JOBS := 4
RELEASE21_DIFF_CYCLES := 250000
RELEASE21_DIFF_MINIMUM := +min_revision_reads=200 +min_busy_resets=1
RELEASE21_DIFF_PASS_LINE := ^RELEASE21 DIFF PASS [1-9][0-9]* cycles, [1-9][0-9]* reads \([1-9][0-9]* of REVISION\), resets core [1-9][0-9]* half [1-9][0-9]* quarter [1-9][0-9]*, [1-9][0-9]* windows, [1-9][0-9]* beats$$
RELEASE21_DIFF_FAIL_LINE := ^RELEASE21 DIFF FAIL

.PHONY: release21-patch release21-diff release21-diff-bad lane-schedule-bad

release21-diff release21-diff-bad lane-schedule-bad: SIM_THREADS := 1

# Release 2.1's files in DIR/source, renamed in DIR/release with their file
# list, taken anew on every call
# $(call release21_copy,NAME,DIR)
define release21_copy
	@rm -rf $(2)/source $(2)/release
	@mkdir -p $(2)/source
	@awk '{ print $$2 }' $(RELEASE21_SUMS) | sort > $(2)/sums.files
	@{ sha256sum --quiet -c $(RELEASE21_SUMS) && ls -1 rtl/* | sort | diff $(2)/sums.files -; } > $(2)/sums.log 2>&1 \
	  || { echo "$(1): rtl/ differs from the RTL that $(RELEASE21_PATCH) was made from (make release21-patch)"; \
	       cat $(2)/sums.log; exit 1; }
	@cp -r rtl $(2)/source/
	@cd $(2)/source && GIT_CEILING_DIRECTORIES=$(abspath $(2)) git apply $(abspath $(RELEASE21_PATCH)) \
	  || { echo "$(1): $(RELEASE21_PATCH) does not apply to rtl/"; exit 1; }
	@awk '{ print $$2 }' $(RELEASE21_RESULT_SUMS) | sort > $(2)/result.files
	@cd $(2)/source && { sha256sum --quiet -c $(abspath $(RELEASE21_RESULT_SUMS)) \
	    && ls -1 rtl/* | sort | diff $(abspath $(2))/result.files -; } \
	  > $(abspath $(2))/result.log 2>&1 \
	  || { echo "$(1): the patched copy is not release 2.1's RTL"; cat $(abspath $(2))/result.log; exit 1; }
	@python3 scripts/prefix_modules.py --prefix $(RELEASE21_PREFIX) --root $(2)/source --out $(2)/release \
	  $$(cat $(2)/source/rtl/files.f) > $(2)/rename.log 2>&1 \
	  || { echo "$(1): renaming failed"; cat $(2)/rename.log; exit 1; }
	@echo "$(1): release 2.1 (commit $(RELEASE21_COMMIT) with its $(RELEASE21_ECO_PATCH)) from rtl/ and $(RELEASE21_PATCH), $$(wc -l < $(2)/release/files.f) files renamed with $(RELEASE21_PREFIX)"
endef

# The patch that turns the present RTL into release 2.1's, with the sums of
# the files that it applies to, so that the comparison needs no history.
# Written from the release commit's rtl/ and bank map patch, and checked: the
# patched copy must equal that RTL file by file.
release21-patch:
	@git cat-file -e '$(RELEASE21_COMMIT)^{commit}' 2>/dev/null \
	  || { echo "release21-patch: release 2.1 (commit $(RELEASE21_COMMIT)) is not in this checkout"; exit 1; }
	@test -z "$$(git status --porcelain -- rtl/)" \
	  || { echo "release21-patch: rtl/ has changes that are not committed"; exit 1; }
	@scratch=$$(mktemp -d); \
	fail() { echo "release21-patch: $$1"; rm -rf $$scratch; exit 1; }; \
	mkdir -p $$scratch/release $$scratch/present $$scratch/check; \
	git archive $(RELEASE21_COMMIT) rtl | tar -x -C $$scratch/release || fail "rtl/ of $(RELEASE21_COMMIT) not read"; \
	git show $(RELEASE21_COMMIT):$(RELEASE21_ECO_PATCH) > $$scratch/eco.patch || fail "no $(RELEASE21_ECO_PATCH) in $(RELEASE21_COMMIT)"; \
	( cd $$scratch/release && git apply $$scratch/eco.patch ) || fail "$(RELEASE21_ECO_PATCH) does not apply to rtl/ of $(RELEASE21_COMMIT)"; \
	cp -r rtl $$scratch/present/; \
	( cd $$scratch && git diff --no-index --no-color --no-ext-diff --no-renames --no-prefix present/rtl release/rtl > diff.out; \
	  test $$? -eq 1 ) || fail "no difference, or the diff failed"; \
	{ echo "Generated by make release21-patch: release 2.1's RTL (rtl/ of commit $(RELEASE21_COMMIT) with that"; \
	  echo "commit's $(RELEASE21_ECO_PATCH) applied), as a patch on rtl/ of commit $$(git log -1 --format=%h -- rtl/)."; \
	  sed -e 's#^diff --git [a-z]*/rtl/\([^ ]*\) [a-z]*/rtl/\([^ ]*\)$$#diff --git a/rtl/\1 b/rtl/\2#' \
	      -e 's#^--- present/rtl/#--- a/rtl/#' -e 's#^+++ release/rtl/#+++ b/rtl/#' $$scratch/diff.out; \
	} > $(RELEASE21_PATCH); \
	sha256sum rtl/* > $(RELEASE21_SUMS); \
	cp -r rtl $$scratch/check/; \
	( cd $$scratch/check && git apply $(abspath $(RELEASE21_PATCH)) ) || fail "the patch does not apply"; \
	files=0; \
	for file in $$(cd $$scratch/release && ls rtl/*); do \
	  cmp -s $$scratch/release/$$file $$scratch/check/$$file || fail "$$file of the patched copy differs from release 2.1"; \
	  files=$$((files + 1)); \
	done; \
	for file in $$(cd $$scratch/check && ls rtl/*); do \
	  test -f $$scratch/release/$$file || fail "$$file of the patched copy is not in release 2.1"; \
	done; \
	( cd $$scratch/release && sha256sum rtl/* ) > $(RELEASE21_RESULT_SUMS); \
	rm -rf $$scratch; \
	echo "release21-patch: $(RELEASE21_PATCH) gives release 2.1's RTL, $$files files equal; sums of the $$(wc -l < $(RELEASE21_SUMS)) files of rtl/ in $(RELEASE21_SUMS), of release 2.1's in $(RELEASE21_RESULT_SUMS)"

# A file list that sets the spot count of both designs
# $(call spots_list,DIR,SPOTS)
define spots_list
	@mkdir -p $(1)
	@echo '+define+NZARA_SPOTS=$(strip $(2))' > $(1)/spots.f
endef

# One run of the bench: the current design from SOURCE_ROOT/rtl/files.f,
# release 2.1 and the spot count from DIR (release21_copy, spots_list)
# $(call release21_command,SOURCE_ROOT,DIR,SEED,CYCLES,PLUSARGS)
release21_command = cd $(1) && \
  share=40; case " $(RELEASE21_DIFF_STORM_SEEDS) " in *" $(3) "*) share=95;; esac; \
  $(call simulate,$(abspath $(2))/spots.f rtl/files.f $(abspath $(2))/release/files.f $(CURDIR)/$(GATE_MODELS),\
  $(CURDIR)/tests/release21_diff_tb.sv,release21_diff_tb,+seed=$(3) +cycles=$(4) +offset_share=$$share $(5))

# Every seed of RELEASE21_DIFF_SEEDS in LOG_DIR/seed_N.log, up to
# RELEASE21_DIFF_JOBS at a time, with the exit status and seconds of each
# in LOG_DIR/seed_N.status
# $(call release21_seeds,SOURCE_ROOT,DIR,LOG_DIR,CYCLES,PLUSARGS)
define release21_seeds
	running=0; \
	for seed in $(RELEASE21_DIFF_SEEDS); do \
	  ( start=$$(date +%s); \
	    ( $(call release21_command,$(1),$(2),$$seed,$(4),$(5)) ) > $(3)/seed_$$seed.log 2>&1; \
	    echo "$$? $$(( $$(date +%s) - start ))" > $(3)/seed_$$seed.status ) & \
	  running=$$((running + 1)); \
	  if [ $$running -ge $(RELEASE21_DIFF_JOBS) ]; then wait; running=0; fi; \
	done; \
	wait
endef

release21-diff:
	$(call release21_copy,release21-diff,$(RELEASE21_DIR)/spots_$(RELEASE21_DIFF_SPOTS))
	$(call spots_list,$(RELEASE21_DIR)/spots_$(RELEASE21_DIFF_SPOTS),$(RELEASE21_DIFF_SPOTS))
	@dir=$(RELEASE21_DIR)/spots_$(RELEASE21_DIFF_SPOTS); \
	rm -f $$dir/seed_*.log $$dir/seed_*.status; \
	echo "release21-diff: seeds $(RELEASE21_DIFF_SEEDS) of $(RELEASE21_DIFF_CYCLES) core cycles at SPOTS $(RELEASE21_DIFF_SPOTS), logs in $$dir"; \
	start=$$(date +%s); \
	$(call release21_seeds,$(CURDIR),$(RELEASE21_DIR)/spots_$(RELEASE21_DIFF_SPOTS),$$dir,$(RELEASE21_DIFF_CYCLES),$(RELEASE21_DIFF_MINIMUM)); \
	failed=0; runs=0; \
	for seed in $(RELEASE21_DIFF_SEEDS); do \
	  log=$$dir/seed_$$seed.log; \
	  read status seconds < $$dir/seed_$$seed.status || { status=missing; seconds=0; }; \
	  echo "release21-diff SPOTS $(RELEASE21_DIFF_SPOTS) seed $$seed: exit $$status, $$(grep -E '$(RELEASE21_DIFF_PASS_LINE)|$(RELEASE21_DIFF_FAIL_LINE)' $$log | tail -1), $$seconds s"; \
	  sed -n -e 's/^\(reset entries alone .*\)/  \1/p' -e 's/^HAZARD /  /p' $$log; \
	  if [ "$$status" != 0 ] || ! grep -qE '$(RELEASE21_DIFF_PASS_LINE)' $$log || grep -qE '$(RELEASE21_DIFF_FAIL_LINE)' $$log; then \
	    grep -E '^(MISMATCH|STIMULUS|ERROR)' $$log | head -20; \
	    echo "release21-diff: seed $$seed failed, log in $$log"; \
	    failed=1; \
	  fi; \
	  runs=$$((runs + 1)); \
	done; \
	test $$failed -eq 0 || exit 1; \
	test $$runs -gt 0 || { echo "release21-diff: no seed ran"; exit 1; }; \
	for seed in $(RELEASE21_DIFF_SEEDS); do grep -E '$(RELEASE21_DIFF_PASS_LINE)' $$dir/seed_$$seed.log; done \
	  | awk -v seconds=$$(( $$(date +%s) - start )) -v runs=$$runs \
	    '{ gsub(/[(),]/, ""); cycles += $$4; reads += $$6; revision += $$8; core += $$13; half += $$15; quarter += $$17; windows += $$18; beats += $$20 } \
	     END { printf "release21-diff: passed at SPOTS $(RELEASE21_DIFF_SPOTS), %d seeds, %d core cycles, %d reads compared (%d of REVISION), resets core %d half %d quarter %d, %d windows, %d beats, %d s\n", \
	           runs, cycles, reads, revision, core, half, quarter, windows, beats, seconds }'; \
	cat $$dir/seed_*.log | grep '^reset entries alone' | awk \
	  '{ gsub(/[(),:]/, ""); for (i = 1; i <= NF - 4; i++) if ($$i == "core" || $$i == "half" || $$i == "quarter") \
	       for (j = 1; j <= 4; j++) sum[$$i, j] += $$(i + j) } \
	   END { printf "release21-diff: resets of one domain alone (in traffic, in a drain, in a readout): core %d (%d, %d, %d), half %d (%d, %d, %d), quarter %d (%d, %d, %d)\n", \
	         sum["core", 1], sum["core", 2], sum["core", 3], sum["core", 4], sum["half", 1], sum["half", 2], sum["half", 3], sum["half", 4], \
	         sum["quarter", 1], sum["quarter", 2], sum["quarter", 3], sum["quarter", 4] }'

# RTL copies that differ from release 2.1 at the ports outside REVISION, and
# two whose REVISION differs from its own: each must fail the comparison with
# its mismatch line in one of the seeds of release21-diff. A failing seed
# stops soon after its first mismatch.
#   bank_m234       bank map back to M234, one line of the package
#   fixup_bit3      the mutant that survives the locked bench: bit 3 of the
#                   rotation fix-up's written offset stuck at 1
#   no_half_reset   the fix-up's half reset flags tied to zero, seen only
#                   after a half reset that asserts after edge 0
#   core_reset_toggle  the readout's close toggle primed during the core
#                   reset, so that a core reset after an odd number of closes
#                   closes a window by itself; never seen at power-up
#   revision_at_038 REVISION read at 0x038 and FRAME_ERRORS at 0x03C
#   revision_metal  REVISION's METAL field 1
RELEASE21_BAD_LINE := ^MISMATCH cycle [0-9]+: 
RELEASE21_BAD_REVISION_LINE := ^MISMATCH cycle [0-9]+: axi_rdata

# $(call release21_mutant,NAME,FILE,SED_ARGUMENTS,FAILURE_PATTERN)
define release21_mutant
	@rm -rf $(RELEASE21_DIR)/bad/$(1)
	@mkdir -p $(RELEASE21_DIR)/bad/$(1)/copy
	@cp -r rtl $(RELEASE21_DIR)/bad/$(1)/copy/
	@sed -i $(3) $(RELEASE21_DIR)/bad/$(1)/copy/rtl/$(2)
	@! cmp -s rtl/$(2) $(RELEASE21_DIR)/bad/$(1)/copy/rtl/$(2) \
	  || { echo "release21-diff-bad: the lines for $(1) were not found"; exit 1; }
	$(call expect_failure,release21-diff-bad $(1),$(RELEASE21_DIR)/bad/$(1)/run.log,\
	  $(call release21_seeds,$(RELEASE21_DIR)/bad/$(1)/copy,$(RELEASE21_DIR)/bad,$(RELEASE21_DIR)/bad/$(1),$(RELEASE21_DIFF_CYCLES),+stop_on_mismatch); \
	  failed=0; \
	  for seed in $(RELEASE21_DIFF_SEEDS); do \
	    echo "seed $$seed"; \
	    cat $(RELEASE21_DIR)/bad/$(1)/seed_$$seed.log; \
	    read status seconds < $(RELEASE21_DIR)/bad/$(1)/seed_$$seed.status; \
	    test "$$status" = 0 || failed=1; \
	  done; \
	  exit $$failed,\
	  $(4))
	@for seed in $(RELEASE21_DIFF_SEEDS); do \
	  echo "  seed $$seed: $$(grep -E '$(RELEASE21_DIFF_PASS_LINE)|$(RELEASE21_DIFF_FAIL_LINE)' $(RELEASE21_DIR)/bad/$(1)/seed_$$seed.log | tail -1)"; \
	  sed -n 's/^\(first mismatch at .*\)/    \1/p' $(RELEASE21_DIR)/bad/$(1)/seed_$$seed.log; \
	done
	@rm -rf $(RELEASE21_DIR)/bad/$(1)/copy
endef

release21-diff-bad:
	$(call release21_copy,release21-diff-bad,$(RELEASE21_DIR)/bad)
	$(call spots_list,$(RELEASE21_DIR)/bad,$(RELEASE21_DIFF_SPOTS))
	$(call release21_mutant,bank_m234,nzara_pkg.sv,\
	  -e 's/^    bank\[1\] = cell_x\[1\] ^ cell_y\[0\] ^ cell_y\[1\] ^ cell_y\[2\];$$/    bank[1] = cell_x[1] ^ cell_y[0] ^ cell_y[1];/',\
	  $(RELEASE21_BAD_LINE))
	$(call release21_mutant,fixup_bit3,rotation_fixup.sv,-f tests/cases/release_diff_fixup_bit3.sed,$(RELEASE21_BAD_LINE))
	$(call release21_mutant,no_half_reset,rotation_fixup.sv,-f tests/cases/release_diff_no_half_reset.sed,$(RELEASE21_BAD_LINE))
	$(call release21_mutant,core_reset_toggle,line_readout.sv,\
	  -e 's/^      toggle_primed <= 1.b0;$$/      toggle_primed <= 1;/',\
	  $(RELEASE21_BAD_LINE))
	$(call release21_mutant,revision_at_038,axi_regs.sv,\
	  -e 's/^\(        4.h\)E\(: read_value = frame_errors;\)$$/\1F\2/' -e 's/^\(        4.h\)F\(: read_value = {REVISION_BASE\)/\1E\2/',\
	  $(RELEASE21_BAD_REVISION_LINE))
	$(call release21_mutant,revision_metal,axi_regs.sv,\
	  -e 's/^\(  localparam logic \[7:0\]  REVISION_METAL = \)8.h00;$$/\11;/',\
	  $(RELEASE21_BAD_REVISION_LINE))

# RTL copies whose slot copies take a wrong divider phase: the two divider
# bits swapped, which the fix-up's assertion sees at every half edge inside a
# quarter cycle, and the present divider state instead of the next one, one
# core cycle late, which the lanes' assertion sees at every quarter edge too.
# The named assertions must report and the run must fail.
LANE_SCHEDULE_SEED := 1
LANE_SCHEDULE_CYCLES := 2000
LANE_FIXUP_MESSAGE := rotation_fixup: half edge inside a slot pair
LANE_SLOT_MESSAGE := spot_lane: quarter edge outside slot 3

# $(call lane_schedule_mutant,NAME,MESSAGES)
define lane_schedule_mutant
	@rm -rf $(RELEASE21_DIR)/lane_schedule_bad/$(1)
	@mkdir -p $(RELEASE21_DIR)/lane_schedule_bad/$(1)/copy
	@cp -r rtl $(RELEASE21_DIR)/lane_schedule_bad/$(1)/copy/
	@sed -i -f tests/cases/lane_schedule_$(1).sed $(RELEASE21_DIR)/lane_schedule_bad/$(1)/copy/rtl/clock_reset.sv
	@! cmp -s rtl/clock_reset.sv $(RELEASE21_DIR)/lane_schedule_bad/$(1)/copy/rtl/clock_reset.sv \
	  || { echo "lane-schedule-bad: the line for $(1) was not found"; exit 1; }
	@dir=$(RELEASE21_DIR)/lane_schedule_bad/$(1); \
	echo "lane-schedule-bad $(1): running on a faulty input, log in $$dir/run.log"; \
	( $(call release21_command,$$dir/copy,$(RELEASE21_DIR)/lane_schedule_bad,$(LANE_SCHEDULE_SEED),$(LANE_SCHEDULE_CYCLES)) ) \
	  > $$dir/run.log 2>&1; \
	status=$$?; \
	rm -rf $$dir/copy; \
	seen=1; \
	for message in $(2); do \
	  count=$$(grep -c "^ERROR: .*: $$message$$" $$dir/run.log); \
	  echo "lane-schedule-bad $(1): '$$message' reported $$count times"; \
	  test $$count -gt 0 || seen=0; \
	done; \
	if [ $$status -ne 0 ] && [ $$seen -eq 1 ]; then \
	  echo "lane-schedule-bad $(1): the assertions failed on the faulty input, exit $$status"; \
	else \
	  echo "lane-schedule-bad $(1): the assertions did not fail on the faulty input, exit $$status"; \
	  exit 1; \
	fi
endef

lane-schedule-bad:
	$(call release21_copy,lane-schedule-bad,$(RELEASE21_DIR)/lane_schedule_bad)
	$(call spots_list,$(RELEASE21_DIR)/lane_schedule_bad,10)
	$(call lane_schedule_mutant,swapped,'$(LANE_FIXUP_MESSAGE)')
	$(call lane_schedule_mutant,late,'$(LANE_FIXUP_MESSAGE)' '$(LANE_SLOT_MESSAGE)')
