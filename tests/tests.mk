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
       head-latency head-latency-bad readout-ready-bad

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
# Current design against release 1.0
# ---------------------------------------------------------------------------

# Release 1.0's RTL comes from its commit, with every module and the package
# renamed, so that the bench elaborates both tops together, drives them with
# the same inputs and compares every output port after every core edge. Each
# seed is one run of RELEASE_DIFF_CYCLES core cycles. SPOTS=N (or
# RELEASE_DIFF_SPOTS=N) chooses another spot count.
RELEASE_COMMIT := a921a65
RELEASE_PATCH := tests/cases/release-1.0-rtl.patch
RELEASE_SUMS := tests/cases/release-1.0-rtl.sums
RELEASE_PREFIX := r1_
RELEASE_DIR := $(TEST_DIR)/release_diff
RELEASE_DIFF_SPOTS = $(or $(SPOTS),16)
RELEASE_DIFF_SEEDS := 1 2 3 4 5 6
# Seeds whose writes go nearly all to the offset registers
RELEASE_DIFF_STORM_SEEDS := 4 5 6
RELEASE_DIFF_CYCLES := 40000
RELEASE_DIFF_BAD_SEED := 1
RELEASE_DIFF_PASS_LINE := ^RELEASE DIFF PASS [1-9][0-9]* cycles$$
RELEASE_DIFF_FAIL_LINE := ^RELEASE DIFF FAIL

.PHONY: release-diff release-diff-bad lane-schedule-bad release-patch

# Release 1.0's files in DIR/source, renamed in DIR/release with their file
# list, taken anew on every call so that a missing commit always fails
# $(call release_copy,NAME,DIR)
define release_copy
	@rm -rf $(2)/source $(2)/release
	@mkdir -p $(2)/source
	@sha256sum --quiet -c $(RELEASE_SUMS) > $(2)/sums.log 2>&1 \
	  || { echo "$(1): rtl/ differs from the RTL that $(RELEASE_PATCH) was made from (make release-patch)"; \
	       cat $(2)/sums.log; exit 1; }
	@cp -r rtl $(2)/source/
	@cd $(2)/source && git apply $(CURDIR)/$(RELEASE_PATCH) \
	  || { echo "$(1): $(RELEASE_PATCH) does not apply to rtl/"; exit 1; }
	@python3 scripts/prefix_modules.py --prefix $(RELEASE_PREFIX) --root $(2)/source --out $(2)/release \
	  $$(cat $(2)/source/rtl/files.f) > $(2)/rename.log 2>&1 \
	  || { echo "$(1): renaming failed"; cat $(2)/rename.log; exit 1; }
	@echo "$(1): release 1.0 (commit $(RELEASE_COMMIT)) from rtl/ and $(RELEASE_PATCH), $$(wc -l < $(2)/release/files.f) files renamed with $(RELEASE_PREFIX)"
endef

# The patch that turns the present RTL into release 1.0's, with the sums of
# the files that it applies to, so that the comparison needs no history.
# Written from the release commit, and checked: the patched copy must equal
# every file of that commit's file list.
release-patch:
	@git cat-file -e '$(RELEASE_COMMIT)^{commit}' 2>/dev/null \
	  || { echo "release-patch: release 1.0 (commit $(RELEASE_COMMIT)) is not in this checkout"; exit 1; }
	@git diff --quiet HEAD -- rtl/ || { echo "release-patch: rtl/ has changes that are not committed"; exit 1; }
	@{ echo "Generated by make release-patch: the RTL of commit $(RELEASE_COMMIT) (release 1.0),"; \
	   echo "as a patch on rtl/ of commit $$(git rev-parse --short HEAD)."; \
	   git diff --no-color --no-ext-diff HEAD $(RELEASE_COMMIT) -- rtl/; } > $(RELEASE_PATCH)
	@sha256sum rtl/* > $(RELEASE_SUMS)
	@scratch=$$(mktemp -d); cp -r rtl $$scratch/; \
	( cd $$scratch && git apply $(CURDIR)/$(RELEASE_PATCH) ) || { echo "release-patch: the patch does not apply"; rm -rf $$scratch; exit 1; }; \
	for file in $$(git show $(RELEASE_COMMIT):rtl/files.f) rtl/files.f; do \
	  git show $(RELEASE_COMMIT):$$file | cmp -s - $$scratch/$$file \
	    || { echo "release-patch: $$file differs from commit $(RELEASE_COMMIT)"; rm -rf $$scratch; exit 1; }; \
	done; \
	rm -rf $$scratch; \
	echo "release-patch: $(RELEASE_PATCH) gives the RTL of commit $(RELEASE_COMMIT)"

# A file list that sets the spot count of both designs
# $(call spots_list,DIR,SPOTS)
define spots_list
	@mkdir -p $(1)
	@echo '+define+NZARA_SPOTS=$(strip $(2))' > $(1)/spots.f
endef

# One run of the bench: the current design from SOURCE_ROOT/rtl/files.f,
# release 1.0 and the spot count from DIR (release_copy, spots_list)
# $(call release_diff_command,SOURCE_ROOT,DIR,SEED,CYCLES)
release_diff_command = cd $(1) && \
  share=40; case " $(RELEASE_DIFF_STORM_SEEDS) " in *" $(3) "*) share=95;; esac; \
  $(call simulate,$(abspath $(2))/spots.f rtl/files.f $(abspath $(2))/release/files.f $(CURDIR)/$(GATE_MODELS),\
  $(CURDIR)/tests/release_diff_tb.sv,release_diff_tb,+seed=$(3) +cycles=$(4) +offset_share=$$share)

release-diff:
	$(call release_copy,release-diff,$(RELEASE_DIR)/spots_$(RELEASE_DIFF_SPOTS))
	$(call spots_list,$(RELEASE_DIR)/spots_$(RELEASE_DIFF_SPOTS),$(RELEASE_DIFF_SPOTS))
	@dir=$(RELEASE_DIR)/spots_$(RELEASE_DIFF_SPOTS); \
	runs=0; \
	for seed in $(RELEASE_DIFF_SEEDS); do \
	  log=$$dir/seed_$$seed.log; \
	  start=$$(date +%s); \
	  ( $(call release_diff_command,$(CURDIR),$(RELEASE_DIR)/spots_$(RELEASE_DIFF_SPOTS),$$seed,$(RELEASE_DIFF_CYCLES)) ) \
	    > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  echo "release-diff SPOTS $(RELEASE_DIFF_SPOTS) seed $$seed: exit $$status, $$(grep -E '$(RELEASE_DIFF_PASS_LINE)|$(RELEASE_DIFF_FAIL_LINE)' $$log | tail -1), $$seconds s"; \
	  sed -n -e 's/^HAZARD /  /p' -e 's/^\(reset entries: .*\)/  \1/p' -e 's/^\(swath: .*\)/  \1/p' $$log; \
	  if [ $$status -ne 0 ] || ! grep -qE '$(RELEASE_DIFF_PASS_LINE)' $$log || grep -qE '$(RELEASE_DIFF_FAIL_LINE)' $$log; then \
	    grep -E '^(MISMATCH|STIMULUS|ERROR)' $$log | head -20; \
	    echo "release-diff: failed, log in $$log"; \
	    exit 1; \
	  fi; \
	  runs=$$((runs + 1)); \
	done; \
	test $$runs -gt 0 || { echo "release-diff: no seed ran"; exit 1; }; \
	echo "release-diff: passed at SPOTS $(RELEASE_DIFF_SPOTS), $$runs seeds of $(RELEASE_DIFF_CYCLES) core cycles"

# RTL copies broken in a way that only the lane schedule's hazards reveal:
# the rotation fix-up's lane selects tied to zero, so that an offset write at
# the half edge inside a quarter cycle leaves a stale product, and the fix-up's
# half reset flags tied to zero, so that a half reset after edge 0 leaves
# stale products and gain, and the mutant that survives the locked bench
# (bit 3 of the fix-up's written offset stuck at 1). Each must fail the
# bench at SPOTS 10 in one of the seeds that release-diff runs.
# $(call release_diff_mutant,NAME,FILE)
define release_diff_mutant
	@rm -rf $(RELEASE_DIR)/bad/$(1)
	@mkdir -p $(RELEASE_DIR)/bad/$(1)/copy
	@cp -r rtl $(RELEASE_DIR)/bad/$(1)/copy/
	@sed -i -f tests/cases/release_diff_$(1).sed $(RELEASE_DIR)/bad/$(1)/copy/rtl/$(2)
	@! cmp -s rtl/$(2) $(RELEASE_DIR)/bad/$(1)/copy/rtl/$(2) \
	  || { echo "release-diff-bad: the lines for $(1) were not found"; exit 1; }
	$(call expect_failure,release-diff-bad $(1),$(RELEASE_DIR)/bad/$(1)/run.log,\
	  for seed in $(RELEASE_DIFF_SEEDS); do \
	    ( $(call release_diff_command,$(RELEASE_DIR)/bad/$(1)/copy,$(RELEASE_DIR)/bad,$$seed,$(RELEASE_DIFF_CYCLES)) ) || exit 1; \
	  done,\
	  ^MISMATCH cycle [0-9]+: )
	@grep -E '$(RELEASE_DIFF_FAIL_LINE)' $(RELEASE_DIR)/bad/$(1)/run.log
	@rm -rf $(RELEASE_DIR)/bad/$(1)/copy
endef

release-diff-bad:
	$(call release_copy,release-diff-bad,$(RELEASE_DIR)/bad)
	$(call spots_list,$(RELEASE_DIR)/bad,10)
	$(call release_diff_mutant,no_fixup,nzara_dil.sv)
	$(call release_diff_mutant,no_half_reset,rotation_fixup.sv)
	$(call release_diff_mutant,fixup_bit3,rotation_fixup.sv)

# RTL copies whose slot copies take a wrong divider phase: the two divider
# bits swapped, which the fix-up's assertion sees at every half edge inside a
# quarter cycle, and the present divider state instead of the next one, one
# core cycle late, which the lanes' assertion sees at every quarter edge too.
# The named assertions must report and the run must fail.
LANE_SCHEDULE_CYCLES := 2000
LANE_FIXUP_MESSAGE := rotation_fixup: half edge inside a slot pair
LANE_SLOT_MESSAGE := spot_lane: quarter edge outside slot 3

# $(call lane_schedule_mutant,NAME,MESSAGES)
define lane_schedule_mutant
	@rm -rf $(RELEASE_DIR)/lane_schedule_bad/$(1)
	@mkdir -p $(RELEASE_DIR)/lane_schedule_bad/$(1)/copy
	@cp -r rtl $(RELEASE_DIR)/lane_schedule_bad/$(1)/copy/
	@sed -i -f tests/cases/lane_schedule_$(1).sed $(RELEASE_DIR)/lane_schedule_bad/$(1)/copy/rtl/clock_reset.sv
	@! cmp -s rtl/clock_reset.sv $(RELEASE_DIR)/lane_schedule_bad/$(1)/copy/rtl/clock_reset.sv \
	  || { echo "lane-schedule-bad: the line for $(1) was not found"; exit 1; }
	@dir=$(RELEASE_DIR)/lane_schedule_bad/$(1); \
	echo "lane-schedule-bad $(1): running on a faulty input, log in $$dir/run.log"; \
	( $(call release_diff_command,$$dir/copy,$(RELEASE_DIR)/lane_schedule_bad,$(RELEASE_DIFF_BAD_SEED),$(LANE_SCHEDULE_CYCLES)) ) \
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
	$(call release_copy,lane-schedule-bad,$(RELEASE_DIR)/lane_schedule_bad)
	$(call spots_list,$(RELEASE_DIR)/lane_schedule_bad,10)
	$(call lane_schedule_mutant,swapped,'$(LANE_FIXUP_MESSAGE)')
	$(call lane_schedule_mutant,late,'$(LANE_FIXUP_MESSAGE)' '$(LANE_SLOT_MESSAGE)')
