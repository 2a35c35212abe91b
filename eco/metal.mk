# Metal rehearsal on release 3.2's routed layout, included by the top-level Makefile

METAL_DIR := $(BUILD)/metal
METAL_SOURCE := $(METAL_DIR)/source
METAL_RTL_PATCH := eco/rtl.patch
METAL_TB_PATCH := eco/tb.patch

.PHONY: metal-source metal-synth metal-bench-short metal-bench-bad metal-release21-diff metal-release21-diff-bad

# The patched copy of rtl/, tb/ and the comparison with release 2.1. Its
# files.f names the copies from the project's root, as rtl/files.f does. The
# patches must apply exactly, without fuzz.
# $(call metal_patch,PATCH)
define metal_patch
	@cd $(METAL_SOURCE) && patch -p1 --force --forward --fuzz=0 --no-backup-if-mismatch -s < $(CURDIR)/$(1) \
	  || { echo "metal-source: $(1) does not apply"; exit 1; }
endef

metal-source:
	@rm -rf $(METAL_SOURCE)
	@mkdir -p $(METAL_SOURCE)/tests
	@cp -r rtl tb $(METAL_SOURCE)/
	@cp tests/release21_diff_tb.sv $(METAL_SOURCE)/tests/
	$(call metal_patch,$(METAL_RTL_PATCH))
	$(call metal_patch,$(METAL_TB_PATCH))
	@sed 's|^rtl/|$(METAL_SOURCE)/rtl/|' rtl/files.f > $(METAL_SOURCE)/rtl/files.f
	@echo "metal-source: rtl/, tb/ and tests/release21_diff_tb.sv with $(METAL_RTL_PATCH) and $(METAL_TB_PATCH) in $(METAL_SOURCE)"

metal-synth: metal-source
	$(MAKE) --no-print-directory synth FLOW=$(METAL_DIR) RTL_FILES=$(METAL_SOURCE)/rtl/files.f

# Bench runs on the patched RTL
METAL_BENCH_DIR := $(METAL_DIR)/bench
METAL_BENCH_RUN := +test=quarter_reset +seed=7
METAL_BENCH_LINE := ^MISMATCH cycle [0-9]+: REVISION read 0x03020081 expected 0x03020080 after the

# The patched rtl/ and tb/ in DIR/copy with the project's own rtl/files.f,
# whose paths hold inside the copy
# $(call metal_copy,DIR)
define metal_copy
	@rm -rf $(1)
	@mkdir -p $(1)/copy
	@cp -r $(METAL_SOURCE)/rtl $(METAL_SOURCE)/tb $(1)/copy/
	@cp rtl/files.f $(1)/copy/rtl/files.f
endef

# The bench built in DIR/copy as the sign-off builds it, then one run
# $(call metal_bench,DIR,PLUSARGS)
metal_bench = cd $(1)/copy && \
  $(call verilate,tb/nzara_dil_tb.f,$(KIT_PRIMITIVES),nzara_dil_tb,NZARA_SPOTS=16,$(abspath $(1)/build)) && \
  $(abspath $(1)/build)/nzara_dil_tb $(2) < /dev/null

# The bench exits 0 on either verdict, so BENCH FAIL is looked for as well
metal-bench-short: metal-source
	$(call metal_copy,$(METAL_BENCH_DIR)/short)
	$(call run_check,metal-bench-short,$(METAL_BENCH_DIR)/short/run.log,\
	  $(call metal_bench,$(METAL_BENCH_DIR)/short,$(METAL_BENCH_RUN)) && \
	  ! grep -qx 'BENCH FAIL' $(abspath $(METAL_BENCH_DIR)/short/run.log),\
	  BENCH PASS)
	@rm -rf $(METAL_BENCH_DIR)/short/copy $(METAL_BENCH_DIR)/short/build

# The same run on a copy whose METAL field is 0x81 must fail
metal-bench-bad: metal-bench-short
	$(call metal_copy,$(METAL_BENCH_DIR)/revision)
	@sed -i -f tests/cases/metal_bench_revision.sed $(METAL_BENCH_DIR)/revision/copy/rtl/axi_regs.sv
	@! cmp -s $(METAL_SOURCE)/rtl/axi_regs.sv $(METAL_BENCH_DIR)/revision/copy/rtl/axi_regs.sv \
	  || { echo "metal-bench-bad: the lines of tests/cases/metal_bench_revision.sed were not found"; exit 1; }
	$(call expect_failure,metal-bench-bad,$(METAL_BENCH_DIR)/revision/run.log,\
	  $(call metal_bench,$(METAL_BENCH_DIR)/revision,$(METAL_BENCH_RUN)); \
	  ! grep -qx 'BENCH FAIL' $(abspath $(METAL_BENCH_DIR)/revision/run.log),\
	  $(METAL_BENCH_LINE))
	@rm -rf $(METAL_BENCH_DIR)/revision/copy $(METAL_BENCH_DIR)/revision/build

# Comparison with release 2.1, which is rebuilt from the project's rtl/ as in
# release21-diff, with the same seeds and cycles. The patched comparison
# bench expects 0x03020080.
METAL_RELEASE21_DIR := $(METAL_DIR)/release21_diff
METAL_RELEASE21_SEEDS := $(RELEASE21_DIFF_SEEDS)
METAL_RELEASE21_CYCLES := $(RELEASE21_DIFF_CYCLES)
METAL_RELEASE21_MINIMUM := $(RELEASE21_DIFF_MINIMUM)

metal-release21-diff metal-release21-diff-bad: SIM_THREADS := 1

# $(call metal_release21_command,RTL_FILES,SEED,PLUSARGS)
metal_release21_command = share=40; case " $(RELEASE21_DIFF_STORM_SEEDS) " in *" $(2) "*) share=95;; esac; \
  $(call simulate,$(METAL_RELEASE21_DIR)/spots.f $(1) $(METAL_RELEASE21_DIR)/release/files.f $(GATE_MODELS),\
  $(METAL_SOURCE)/tests/release21_diff_tb.sv,release21_diff_tb,\
  +seed=$(2) +cycles=$(METAL_RELEASE21_CYCLES) +offset_share=$$share $(3))

metal-release21-diff: metal-source
	$(call release21_copy,metal-release21-diff,$(METAL_RELEASE21_DIR))
	$(call spots_list,$(METAL_RELEASE21_DIR),16)
	@dir=$(METAL_RELEASE21_DIR); \
	rm -f $$dir/seed_*.log $$dir/seed_*.status; \
	echo "metal-release21-diff: seeds $(METAL_RELEASE21_SEEDS) of $(METAL_RELEASE21_CYCLES) core cycles at SPOTS 16, logs in $$dir"; \
	for seed in $(METAL_RELEASE21_SEEDS); do \
	  ( start=$$(date +%s); \
	    ( $(call metal_release21_command,$(METAL_SOURCE)/rtl/files.f,$$seed,$(METAL_RELEASE21_MINIMUM)) ) > $$dir/seed_$$seed.log 2>&1; \
	    echo "$$? $$(( $$(date +%s) - start ))" > $$dir/seed_$$seed.status ) & \
	done; \
	wait; \
	failed=0; \
	for seed in $(METAL_RELEASE21_SEEDS); do \
	  log=$$dir/seed_$$seed.log; \
	  read status seconds < $$dir/seed_$$seed.status || { status=missing; seconds=0; }; \
	  echo "metal-release21-diff seed $$seed: exit $$status, $$(grep -E '$(RELEASE21_DIFF_PASS_LINE)|$(RELEASE21_DIFF_FAIL_LINE)' $$log | tail -1), $$seconds s"; \
	  sed -n 's/^\(reset entries alone .*\)/  \1/p' $$log; \
	  if [ "$$status" != 0 ] || ! grep -qE '$(RELEASE21_DIFF_PASS_LINE)' $$log || grep -qE '$(RELEASE21_DIFF_FAIL_LINE)' $$log; then \
	    grep -E '^(MISMATCH|STIMULUS|ERROR)' $$log | head -20; \
	    echo "metal-release21-diff: seed $$seed failed, log in $$log"; \
	    failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0 && echo "metal-release21-diff: passed, seeds $(METAL_RELEASE21_SEEDS)"

# The patched comparison bench on the project's own rtl/, whose REVISION
# reads 0x03020000, must fail on axi_rdata
metal-release21-diff-bad: metal-source
	$(call release21_copy,metal-release21-diff-bad,$(METAL_RELEASE21_DIR))
	$(call spots_list,$(METAL_RELEASE21_DIR),16)
	$(call expect_failure,metal-release21-diff-bad,$(METAL_RELEASE21_DIR)/bad.log,\
	  $(call metal_release21_command,rtl/files.f,1,+stop_on_mismatch),\
	  $(RELEASE21_BAD_REVISION_LINE))

# ---------------------------------------------------------------------------
# Metal-only stage on release 3.2's final layout
# ---------------------------------------------------------------------------

.PHONY: metal-layout metal-splice-bad metal-stage metal-check-route metal-check-route-bad metal-clock-report metal-paths \
        metal-equivalence metal-checks metal-signoff

METAL_START := $(BUILD)/flow/final
METAL_PLAN := eco/metal_plan.tcl
# Release 3.2's final DEF as make layout rebuilds it from commit ad0949d; the
# plan names its nets and cells, so another start stops the stage
METAL_START_SHA256 := 63987dedfc79f00518a6921957160168fc3ceb4744652cbb40cf62c720218625
METAL_START_DEF := $(METAL_START)/$(TOP).def

metal-layout: layout
	@echo "$(METAL_START_SHA256)  $(METAL_START_DEF)" | sha256sum --quiet -c - \
	  || { echo "metal-layout: $(METAL_START_DEF) is not release 3.2's final DEF"; exit 1; }
	@$(MAKE) --no-print-directory metal-stage FLOW=$(METAL_DIR)

# Rewiring and routing of the changed nets, the splice into the start DEF,
# then checks, database, extraction, timing in both modes, GDS and picture
metal-stage:
	$(call stage,metal,eco/metal_fix.tcl $(METAL_PLAN) eco/splice_def.py eco/metal_finish.tcl \
	  flow/final_timing.tcl flow/gds.py flow/layout_picture.tcl $(LAYOUT_COMMON) $(SHIFT_SDC) $(METAL_START_DEF),\
	  env METAL_PLAN=$(METAL_PLAN) METAL_ROUTE_DIR=$(FLOW)/route START_DEF=$(METAL_START_DEF) FLOW_HOME=$(FLOW_HOME) $(LAYOUT) eco/metal_fix.tcl && \
	  mkdir -p $(FLOW)/final && \
	  python3 eco/splice_def.py $(METAL_START_DEF) $(FLOW)/route/scratch.def $(FLOW)/route/routed_nets.txt \
	    $(FLOW)/route/held_nets.txt -o $(FLOW)/final/$(TOP).def --report $(FLOW)/final/splice.rpt && \
	  $(FLOW_ENV) $(LAYOUT) eco/metal_finish.tcl && \
	  for mode in func shift; do \
	    for corner in slow fast; do \
	      env FLOW_DIR=$(FLOW) SDC=constraints/$$mode.sdc FLOW_HOME=$(FLOW_HOME) MODE=$$mode CORNER=$$corner \
	        $(LAYOUT) flow/final_timing.tcl || exit 1; \
	    done; \
	    for report in timing limits paths; do \
	      cat $(FLOW)/final/$${report}_$${mode}_slow.rpt $(FLOW)/final/$${report}_$${mode}_fast.rpt \
	        > $(FLOW)/final/$${report}_$$mode.rpt || exit 1; \
	    done; \
	  done && \
	  $(KLAYOUT_PYTHON) flow/gds.py --def $(FLOW)/final/$(TOP).def --tech $(LYT) \
	    --lef-list $(FLOW)/final/lef_files.txt $(addprefix --gds ,$(GDS_LAYOUTS)) --output $(FLOW)/final/$(TOP).gds && \
	  env DEF=$(FLOW)/final/$(TOP).def PIN_MAP=$(METAL_START)/pin_map.csv IMAGE=$(FLOW)/final/layout.png WIDTH=800 \
	    $(PICTURE) flow/layout_picture.tcl)
	@cat $(FLOW)/route/metal_fix.rpt $(FLOW)/final/splice.rpt $(FLOW)/final/eco.rpt

# Reach of the spares on release 3.2's layout, and the rehearsal's candidate
# gates by the rules of its run record
METAL_REACH := $(METAL_DIR)/reach
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
PLATFORM_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
.PHONY: metal-candidates
metal-candidates: layout
	@mkdir -p $(METAL_REACH)
	python3 scripts/spare_reach.py $(METAL_START_DEF) \
	  --lef $(PLATFORM_LEF)/sg13g2_tech.lef --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
	  --lef $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
	  --liberty $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib --liberty $(word 2,$(SLOW_LIBS)) \
	  --spef $(METAL_START)/parasitics/slow.spef --rules $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules \
	  --report $(METAL_REACH)/reach.txt --csv $(METAL_REACH)/gates.csv
	python3 eco/metal_candidates.py --gates-csv $(METAL_REACH)/gates.csv --list $(METAL_REACH)/regions.txt
	@for corner in slow fast; do \
	  env FLOW_DIR=$(BUILD)/flow SDC=$(SDC) FLOW_HOME=$(FLOW_HOME) CORNER=$$corner GATES=$(METAL_REACH)/regions.txt \
	    REPORT=$(METAL_REACH)/slack_$$corner.txt $(LAYOUT) eco/gate_slack.tcl > $(METAL_REACH)/slack_$$corner.log 2>&1 \
	    || { tail -5 $(METAL_REACH)/slack_$$corner.log; exit 1; }; \
	done
	python3 eco/metal_candidates.py --gates-csv $(METAL_REACH)/gates.csv \
	  --slow $(METAL_REACH)/slack_slow.txt --fast $(METAL_REACH)/slack_fast.txt > $(METAL_REACH)/candidates.txt
	@cat $(METAL_REACH)/candidates.txt

# The splice must stop on a session DEF with one held net's pin moved to
# another net and on one with a component moved
metal-splice-bad: metal-layout
	@scratch=$$(mktemp -d); route=$(METAL_DIR)/route; status=0; \
	held=$$(grep -v -m1 '\\' $$route/held_nets.txt); \
	awk -v net="$$held" '/^NETS / { inside = 1 } inside && $$1 == "-" && $$2 == net && !done { sub(/\) \(/, ") ( metal_bad_pin A ) ("); done = 1 } { print }' \
	  $$route/scratch.def > $$scratch/pin.def; \
	awk '/^COMPONENTS/ { inside = 1 } inside && /PLACED \(/ && !done { $$7 += 480; done = 1 } { print }' \
	  $$route/scratch.def > $$scratch/moved.def; \
	for case in pin moved; do \
	  if cmp -s $$route/scratch.def $$scratch/$$case.def; then echo "metal-splice-bad: the $$case copy is unchanged"; status=1; continue; fi; \
	  if python3 eco/splice_def.py $(METAL_START_DEF) $$scratch/$$case.def $$route/routed_nets.txt $$route/held_nets.txt \
	      -o $$scratch/out.def --report $$scratch/out.rpt > $$scratch/$$case.log 2>&1; then \
	    echo "metal-splice-bad: the splice passed the $$case copy"; status=1; \
	  else \
	    echo "metal-splice-bad: the splice stopped on the $$case copy: $$(tail -1 $$scratch/$$case.log)"; \
	  fi; \
	done; \
	rm -rf $$scratch; exit $$status

# The stage must stop on a copy of the plan whose count of nets is one short
.PHONY: metal-plan-bad
metal-plan-bad: layout
	@scratch=$$(mktemp -d); \
	sed 's/^set metal_planned_nets \([0-9]*\)$$/echo "set metal_planned_nets $$((\1 - 1))"/e' $(METAL_PLAN) > $$scratch/plan.tcl; \
	if cmp -s $(METAL_PLAN) $$scratch/plan.tcl; then echo "metal-plan-bad: the plan's count was not found"; rm -rf $$scratch; exit 1; fi; \
	if env METAL_PLAN=$$scratch/plan.tcl METAL_ROUTE_DIR=$$scratch/route START_DEF=$(METAL_START_DEF) FLOW_HOME=$(FLOW_HOME) \
	    $(LAYOUT) eco/metal_fix.tcl > $$scratch/run.log 2>&1; then \
	  echo "metal-plan-bad: the stage passed a plan one net short"; rm -rf $$scratch; exit 1; \
	fi; \
	grep -o 'the changes touch the wiring of [0-9]* nets, the plan [0-9]*' $$scratch/run.log \
	  || { echo "metal-plan-bad: the stage failed without the expected line"; tail -3 $$scratch/run.log; rm -rf $$scratch; exit 1; }; \
	echo "metal-plan-bad: the stage stopped on the plan one net short"; rm -rf $$scratch

# Router markers, unrouted nets, antennas and slack of the rehearsal's layout
metal-check-route: metal-layout
	python3 scripts/check_route.py --flow $(METAL_DIR) --eco

# The check must fail on a copy of the stage's report with one router marker
metal-check-route-bad: metal-check-route
	@scratch=$$(mktemp -d); \
	mkdir -p $$scratch/final; \
	cp $(METAL_DIR)/final/timing_func.rpt $(METAL_DIR)/final/timing_shift.rpt $$scratch/final/; \
	sed 's/^router markers: 0$$/router markers: 1/' $(METAL_DIR)/final/eco.rpt > $$scratch/final/eco.rpt; \
	if python3 scripts/check_route.py --flow $$scratch --eco > $$scratch/check.log 2>&1; then \
	  cat $$scratch/check.log; echo "metal-check-route-bad: the check passed a router marker"; rm -rf $$scratch; exit 1; \
	fi; \
	grep 'NOT listed' $$scratch/check.log; \
	echo "metal-check-route-bad: the check failed on the router marker"; rm -rf $$scratch

# Clock figures of the rehearsal's layout at its own extraction
metal-clock-report: metal-layout
	@$(MAKE) --no-print-directory clock-report-into SCRATCH=$(METAL_DIR)/reports \
	  CLOCK_REPORT_DB=$(METAL_DIR)/final/final.odb CLOCK_REPORT_SPEF=$(METAL_DIR)/final/parasitics

# Slack through each change, on release 3.2's layout and on the rehearsal's,
# one session a layout, mode and corner
METAL_PATHS := $(METAL_DIR)/paths
metal-paths: metal-layout
	@mkdir -p $(METAL_PATHS)
	@for layout in release metal; do \
	  if [ $$layout = release ]; then folder=$(METAL_START); else folder=$(METAL_DIR)/final; fi; \
	  for mode in func shift; do \
	    for corner in slow fast; do \
	      env FLOW_DIR=$(METAL_DIR) SDC=constraints/$$mode.sdc FLOW_HOME=$(FLOW_HOME) MODE=$$mode CORNER=$$corner \
	        METAL_PLAN=$(METAL_PLAN) ROUTED_NETS=$(METAL_DIR)/route/routed_nets.txt LAYOUT_NAME=$$layout DB=$$folder/final.odb SPEF=$$folder/parasitics/$$corner.spef \
	        REPORT=$(METAL_PATHS)/$${layout}_$${mode}_$$corner.txt \
	        $(LAYOUT) eco/metal_paths.tcl > $(METAL_PATHS)/$${layout}_$${mode}_$$corner.log 2>&1 \
	        || { tail -5 $(METAL_PATHS)/$${layout}_$${mode}_$$corner.log; exit 1; }; \
	    done; \
	  done; \
	done
	@python3 eco/metal_paths.py $(METAL_PATHS) > $(METAL_PATHS)/paths.txt
	@cat $(METAL_PATHS)/paths.txt

# The changed nets, the spares that now serve and the old gates over the
# rehearsal's layout (runs/metal-1.png)
.PHONY: metal-picture
metal-picture: metal-layout
	env DEF=$(METAL_DIR)/final/$(TOP).def METAL_PLAN=$(METAL_PLAN) ROUTED_NETS=$(METAL_DIR)/route/routed_nets.txt \
	  IMAGE=$(METAL_DIR)/final/changes.png WIDTH=800 $(PICTURE) eco/metal_picture.tcl

# The rehearsal's netlist against the patched RTL
metal-equivalence: metal-layout metal-source
	$(EQUIVALENCE) $(METAL_DIR)/final/$(TOP).v $(BUILD)/flow/synth/stages $(METAL_DIR)/equivalence $(METAL_SOURCE)/rtl/files.f

# The project's own checks of the rehearsal's layout
metal-checks: metal-layout
	$(MAKE) --no-print-directory metal-splice-bad metal-plan-bad metal-check-route metal-check-route-bad metal-clock-report metal-paths \
	  metal-equivalence metal-bench-bad metal-release21-diff metal-release21-diff-bad
	$(call utilization_check,$(METAL_DIR))
	$(call gds_check,$(METAL_DIR))

# The rehearsal's sign-off, with a configuration of its own
METAL_SIGNOFF_CONFIG := signoff/nzara_dil_metal.toml
metal-signoff: metal-layout metal-synth
	$(MAKE) --no-print-directory metal-checks
	signoff run $(METAL_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/metal
