# Release 2.1 bank map ECO against release 2.0, included by the top-level Makefile

# The ECO copy of rtl/ keeps its names, release 2.0's rtl/ is renamed, and
# the bench drives both with the same inputs. Cycles are free: it compares
# the windows beat by beat and the register reads in order. With closes only
# at an idle readout everything must be equal. The held run issues closes
# during readout as well and checks that what differs is what the interface
# document allows (section Changes from release 2.0). SPOTS=N (or ECO_DIFF_SPOTS=N)
# chooses another spot count.
ECO_DIFF_DIR := $(TEST_DIR)/eco_diff
ECO_DIFF_PREFIX := r2_
ECO_DIFF_SPOTS = $(or $(SPOTS),16)
ECO_DIFF_SEEDS := 1 2 3 4
ECO_DIFF_CYCLES := 150000
ECO_DIFF_MINIMUM = +min_windows=$(ECO_DIFF_MIN_WINDOWS) +min_reads=$(ECO_DIFF_MIN_READS)
ECO_DIFF_MIN_WINDOWS := 50
ECO_DIFF_MIN_READS := 2000
ECO_DIFF_HELD_SEED := 1
ECO_DIFF_HELD_CYCLES := 150000
ECO_DIFF_BAD_SEED := 1
ECO_DIFF_BAD_CYCLES := 20000
ECO_DIFF_PASS_LINE := ^ECO DIFF PASS [1-9][0-9]* windows [1-9][0-9]* reads$$
ECO_DIFF_HELD_PASS_LINE := ^ECO DIFF HELD PASS [1-9][0-9]* held closes [1-9][0-9]* moved$$
ECO_DIFF_FAIL_LINE := ^ECO DIFF FAIL
ECO_DIFF_BAD_LINE := ^MISMATCH window [0-9]+ beat [0-9]+ \(line
ECO_DIFF_BAD_HELD_LINE := ^MISMATCH window [0-9]+(: [0-9]+ cells differ| cell \()

.PHONY: eco-diff eco-diff-held eco-diff-bad

# The ECO copy in DIR/source (as make eco-source writes it), release 2.0
# renamed in DIR/release, and the spot count in DIR/spots.f, all taken anew
# $(call eco_diff_copies,NAME,DIR)
define eco_diff_copies
	@rm -rf $(2)/source $(2)/release
	@mkdir -p $(2)
	@$(MAKE) --no-print-directory eco-source ECO_SOURCE=$(2)/source > $(2)/source.log 2>&1 \
	  || { echo "$(1): the ECO copy failed"; cat $(2)/source.log; exit 1; }
	@! cmp -s rtl/nzara_pkg.sv $(2)/source/rtl/nzara_pkg.sv \
	  || { echo "$(1): the ECO copy does not differ from rtl/"; exit 1; }
	@python3 scripts/prefix_modules.py --prefix $(ECO_DIFF_PREFIX) --root . --out $(2)/release \
	  $$(cat rtl/files.f) > $(2)/rename.log 2>&1 \
	  || { echo "$(1): renaming failed"; cat $(2)/rename.log; exit 1; }
	@echo '+define+NZARA_SPOTS=$(ECO_DIFF_SPOTS)' > $(2)/spots.f
	@echo "$(1): ECO copy in $(2)/source, release 2.0 renamed with $(ECO_DIFF_PREFIX) ($$(wc -l < $(2)/release/files.f) files), SPOTS $(ECO_DIFF_SPOTS)"
endef

# One run of the bench on the ECO files of ECO_FILES against DIR/release
# $(call eco_diff_command,ECO_FILES,DIR,PLUSARGS)
eco_diff_command = $(call simulate,$(2)/spots.f $(1) $(2)/release/files.f $(GATE_MODELS),\
  tests/eco_diff_tb.sv,eco_diff_tb,$(3))

# One run of the ECO copy in DIR/source, as a shell fragment that exits 1
# on a failure
# $(call eco_diff_run,NAME,DIR,LOG,PLUSARGS,PASS_LINE)
define eco_diff_run
	log=$(3); \
	start=$$(date +%s); \
	( $(call eco_diff_command,$(2)/source/rtl/files.f,$(2),$(4)) ) > $$log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$(1): exit $$status, $$(grep -E '$(5)|$(ECO_DIFF_FAIL_LINE)' $$log | tail -1), $$seconds s"; \
	sed -n -e 's/^\(closes: .*\)/  \1/p' -e 's/^\(windows: .*\)/  \1/p' -e 's/^\(timing: .*\)/  \1/p' -e 's/^\(switches: .*\)/  \1/p' \
	  -e 's/^\(reads: .*\)/  \1/p' -e 's/^\(final registers: .*\)/  \1/p' -e 's/^\(held: .*\)/  \1/p' $$log; \
	if [ $$status -ne 0 ] || ! grep -qE '$(5)' $$log || grep -qE '$(ECO_DIFF_FAIL_LINE)' $$log; then \
	  grep -E '^(MISMATCH|STIMULUS|TIMEOUT|ERROR)' $$log | head -20; \
	  echo "$(1): failed, log in $$log"; \
	  exit 1; \
	fi
endef

eco-diff:
	$(call eco_diff_copies,eco-diff,$(ECO_DIFF_DIR))
	@runs=0; \
	for seed in $(ECO_DIFF_SEEDS); do \
	  $(call eco_diff_run,eco-diff SPOTS $(ECO_DIFF_SPOTS) seed $$seed,$(ECO_DIFF_DIR),$(ECO_DIFF_DIR)/seed_$$seed.log,+seed=$$seed +cycles=$(ECO_DIFF_CYCLES) $(ECO_DIFF_MINIMUM),$(ECO_DIFF_PASS_LINE)); \
	  runs=$$((runs + 1)); \
	done; \
	test $$runs -gt 0 || { echo "eco-diff: no seed ran"; exit 1; }; \
	echo "eco-diff: passed at SPOTS $(ECO_DIFF_SPOTS), $$runs seeds of $(ECO_DIFF_CYCLES) core cycles"

# Closes during readout as well: the run must show a switch that moved and
# pass the checks of what may differ
ECO_DIFF_HELD_PLUSARGS = +held +seed=$(ECO_DIFF_HELD_SEED) +cycles=$(ECO_DIFF_HELD_CYCLES) $(ECO_DIFF_MINIMUM)

eco-diff-held:
	$(call eco_diff_copies,eco-diff-held,$(ECO_DIFF_DIR)/held)
	@$(call eco_diff_run,eco-diff-held SPOTS $(ECO_DIFF_SPOTS) seed $(ECO_DIFF_HELD_SEED),$(ECO_DIFF_DIR)/held,$(ECO_DIFF_DIR)/held/run.log,$(ECO_DIFF_HELD_PLUSARGS),$(ECO_DIFF_HELD_PASS_LINE)); \
	echo "eco-diff-held: passed"

# The ECO copy with the crossbar left on the old map (M234) while the readout
# takes the new one (M274), so that cells are read from the wrong bank. It
# must fail both the exact comparison and the held run's allowance.
ECO_DIFF_BAD_PLUSARGS = +seed=$(ECO_DIFF_BAD_SEED) +cycles=$(ECO_DIFF_BAD_CYCLES)

eco-diff-bad:
	$(call eco_diff_copies,eco-diff-bad,$(ECO_DIFF_DIR)/bad)
	@rm -rf $(ECO_DIFF_DIR)/bad/copy
	@mkdir -p $(ECO_DIFF_DIR)/bad/copy
	@cp -r $(ECO_DIFF_DIR)/bad/source/rtl $(ECO_DIFF_DIR)/bad/copy/
	@sed -i -f tests/cases/eco_diff_crossbar_m234.sed $(ECO_DIFF_DIR)/bad/copy/rtl/bank_crossbar.sv
	@! cmp -s rtl/bank_crossbar.sv $(ECO_DIFF_DIR)/bad/copy/rtl/bank_crossbar.sv \
	  || { echo "eco-diff-bad: the crossbar's bank line was not found"; exit 1; }
	@sed 's|^rtl/|$(ECO_DIFF_DIR)/bad/copy/rtl/|' rtl/files.f > $(ECO_DIFF_DIR)/bad/copy/rtl/files.f
	$(call expect_failure,eco-diff-bad,$(ECO_DIFF_DIR)/bad/run.log,\
	  $(call eco_diff_command,$(ECO_DIFF_DIR)/bad/copy/rtl/files.f,$(ECO_DIFF_DIR)/bad,$(ECO_DIFF_BAD_PLUSARGS)),\
	  $(ECO_DIFF_BAD_LINE))
	@grep -E '$(ECO_DIFF_FAIL_LINE)' $(ECO_DIFF_DIR)/bad/run.log
	$(call expect_failure,eco-diff-bad held,$(ECO_DIFF_DIR)/bad/held.log,\
	  $(call eco_diff_command,$(ECO_DIFF_DIR)/bad/copy/rtl/files.f,$(ECO_DIFF_DIR)/bad,+held $(ECO_DIFF_BAD_PLUSARGS)),\
	  $(ECO_DIFF_BAD_HELD_LINE))
	@grep -E '$(ECO_DIFF_FAIL_LINE)' $(ECO_DIFF_DIR)/bad/held.log
	@rm -rf $(ECO_DIFF_DIR)/bad/copy
