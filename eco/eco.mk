# Release 2.1 ECO on release 2.0's routed database, included by the top-level Makefile

ECO_DIR := $(BUILD)/eco
ECO_SOURCE := $(ECO_DIR)/source
ECO_RTL_PATCH := eco/rtl.patch
ECO_TB_PATCH := eco/tb.patch

.PHONY: eco-source eco-synth eco-layout eco-stage eco-check-route eco-check-route-bad eco-utilization \
        eco-check-gds eco-clock-report eco-handoff eco-equivalence eco-bench-bad

# The patched copy of rtl/ and tb/. Its files.f names the copies from the
# project's root, as rtl/files.f does.
eco-source:
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	@cp -r rtl tb $(ECO_SOURCE)/
	@cd $(ECO_SOURCE) && patch -p1 --no-backup-if-mismatch -s < $(CURDIR)/$(ECO_RTL_PATCH) \
	  || { echo "eco-source: $(ECO_RTL_PATCH) does not apply"; exit 1; }
	@if [ -f $(ECO_TB_PATCH) ]; then \
	  cd $(ECO_SOURCE) && patch -p1 --no-backup-if-mismatch -s < $(CURDIR)/$(ECO_TB_PATCH) \
	    || { echo "eco-source: $(ECO_TB_PATCH) does not apply"; exit 1; }; \
	fi
	@sed 's|^rtl/|$(ECO_SOURCE)/rtl/|' rtl/files.f > $(ECO_SOURCE)/rtl/files.f
	@echo "eco-source: rtl/ and tb/ with the ECO's patches in $(ECO_SOURCE)"

# Synthesis of the patched RTL, which the ECO's equivalence compares with
eco-synth: eco-source
	$(MAKE) --no-print-directory synth FLOW=$(ECO_DIR) RTL_FILES=$(ECO_SOURCE)/rtl/files.f

# The ECO stage on release 2.0's final database, then its timing in both
# modes, GDS and picture, as the flow's last stage makes them
ECO_START := $(BUILD)/flow/final/final.odb
ECO_START_NETLIST := $(BUILD)/flow/final/$(TOP).v

eco-layout: layout eco-synth
	$(MAKE) --no-print-directory eco-stage FLOW=$(ECO_DIR)

eco-stage:
	$(call stage,bank_map,eco/find_cuts.py eco/bank_map.tcl flow/final_timing.tcl flow/gds.py flow/layout_picture.tcl \
	  $(LAYOUT_COMMON) $(SHIFT_SDC) $(SDC_HELPERS)/sdc.tcl $(ECO_START) $(ECO_START_NETLIST),\
	  python3 eco/find_cuts.py $(ECO_START_NETLIST) --liberty $(word 1,$(SLOW_LIBS)) \
	    --tcl $(FLOW)/bank_map/cuts.tcl --report $(FLOW)/bank_map/cuts.txt && \
	  $(FLOW_ENV) ECO_DIR=$(FLOW) START_DB=$(ECO_START) CUTS=$(FLOW)/bank_map/cuts.tcl $(LAYOUT) eco/bank_map.tcl && \
	  $(FLOW_ENV) MODE=func $(LAYOUT) flow/final_timing.tcl && \
	  $(SHIFT_ENV) MODE=shift $(LAYOUT) flow/final_timing.tcl && \
	  $(KLAYOUT_PYTHON) flow/gds.py --def $(FLOW)/final/$(TOP).def --tech $(LYT) \
	    --lef-list $(FLOW)/final/lef_files.txt $(addprefix --gds ,$(GDS_LAYOUTS)) --output $(FLOW)/final/$(TOP).gds && \
	  env DEF=$(FLOW)/final/$(TOP).def IMAGE=$(FLOW)/final/layout.png WIDTH=800 $(PICTURE) flow/layout_picture.tcl)
	@cat $(FLOW)/final/eco.rpt

# Checks of the ECO's layout, as make signoff runs them on release 2.0's
ECO_REPORTS := $(ECO_DIR)/reports

eco-check-route: eco-layout
	python3 scripts/check_route.py --flow $(ECO_DIR) --eco

# The check must fail on a copy of the ECO's report with one router marker
eco-check-route-bad: eco-check-route
	@scratch=$$(mktemp -d); \
	mkdir -p $$scratch/final; \
	cp $(ECO_DIR)/final/timing_func.rpt $(ECO_DIR)/final/timing_shift.rpt $$scratch/final/; \
	sed 's/^router markers: 0$$/router markers: 1/' $(ECO_DIR)/final/eco.rpt > $$scratch/final/eco.rpt; \
	if python3 scripts/check_route.py --flow $$scratch --eco > $$scratch/check.log 2>&1; then \
	  cat $$scratch/check.log; echo "eco-check-route-bad: the check passed a router marker"; rm -rf $$scratch; exit 1; \
	else \
	  grep 'NOT listed' $$scratch/check.log; echo "eco-check-route-bad: the check failed on the router marker"; rm -rf $$scratch; \
	fi

eco-utilization: eco-layout
	$(call utilization_check,$(ECO_DIR))

eco-check-gds: eco-layout
	$(call gds_check,$(ECO_DIR))

eco-clock-report: eco-layout
	@$(MAKE) --no-print-directory clock-report-into SCRATCH=$(ECO_REPORTS) CLOCK_REPORT_DB=$(ECO_DIR)/final/final.odb

eco-handoff: eco-clock-report
	@$(MAKE) --no-print-directory handoff-views FLOW=$(ECO_DIR) SCAN_CHAINS=$(BUILD)/flow/place/scan_chains.txt

# The ECO's netlist against the patched RTL
eco-equivalence: eco-layout
	$(EQUIVALENCE) $(ECO_DIR)/final/$(TOP).v $(BUILD)/flow/synth/stages $(ECO_DIR)/equivalence $(ECO_SOURCE)/rtl/files.f

# The bench's two new runs on faulty inputs: jitter_drop on release 2.0's RTL,
# where the encoder jitter overflows a bank queue, and fixup_half_edge on the
# ECO copy with bit 3 of the fix-up's written offset stuck at 1 (the mutant
# that survives the locked bench). Each must fail with its line; the bench
# exits 0 either way, so its verdict line decides.
ECO_BAD_DIR := $(TEST_DIR)/eco_bad

# $(call eco_bench_fault,NAME,RTL_FOLDER,SED_FILE,TESTS,FAILURE_PATTERN)
define eco_bench_fault
	@rm -rf $(ECO_BAD_DIR)/$(1)
	@mkdir -p $(ECO_BAD_DIR)/$(1)/copy
	@cp -r $(2) $(ECO_BAD_DIR)/$(1)/copy/rtl
	@cp rtl/files.f $(ECO_BAD_DIR)/$(1)/copy/rtl/files.f
	@cp -r $(ECO_SOURCE)/tb $(ECO_BAD_DIR)/$(1)/copy/tb
	@if [ -n "$(3)" ]; then \
	  sed -i -f $(3) $(ECO_BAD_DIR)/$(1)/copy/rtl/rotation_fixup.sv; \
	  ! cmp -s $(2)/rotation_fixup.sv $(ECO_BAD_DIR)/$(1)/copy/rtl/rotation_fixup.sv \
	    || { echo "eco-bench-bad $(1): the lines of $(3) were not found"; exit 1; }; \
	fi
	$(call expect_failure,eco-bench-bad $(1),$(ECO_BAD_DIR)/$(1)/run.log,\
	  cd $(ECO_BAD_DIR)/$(1)/copy && \
	  $(call verilate,tb/nzara_dil_tb.f,$(KIT_PRIMITIVES),nzara_dil_tb,NZARA_SPOTS=16,$(abspath $(ECO_BAD_DIR)/$(1)/obj)) && \
	  { $(abspath $(ECO_BAD_DIR)/$(1)/obj)/nzara_dil_tb +test=$(4) +seed=11; grep -qx 'BENCH PASS' $(abspath $(ECO_BAD_DIR)/$(1)/run.log); },\
	  $(5))
	@rm -rf $(ECO_BAD_DIR)/$(1)/copy $(ECO_BAD_DIR)/$(1)/obj
endef

eco-bench-bad: eco-source
	$(call eco_bench_fault,jitter_drop,rtl,,jitter_drop,QUEUE_DROPS [0-9]+: operations were dropped under encoder jitter)
	$(call eco_bench_fault,fixup_bit3,$(ECO_SOURCE)/rtl,tests/cases/release_diff_fixup_bit3.sed,fixup_half_edge,^MISMATCH cycle [0-9]+: window)
