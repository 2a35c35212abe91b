# Nzara-DIL build

# Where the machine installs the kit and the flow scripts' platform
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk

TOP := nzara_dil
BUILD := build
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: help flow synth floorplan scan_swap pdn place picture route-trial \
        cts route eco finish layout handoff clock-report utilization check-gds \
        clock-report-bad clock-report-into utilization-bad check-gds-bad layout-report \
        check-floorplan check-floorplan-bad tool-versions

help:
	@echo "make synth | floorplan | scan_swap | pdn | place | flow | check-floorplan"
	@echo "make cts | route | eco | finish | layout | handoff"
	@echo "make clock-report | utilization | check-gds, and each with -bad"

# ---------------------------------------------------------------------------
# Layout flow
# ---------------------------------------------------------------------------

# SPOTS=N builds the variant with N spot lanes (8 to 16) in its own folder.
# The floorplan is sized for the RTL's default.
SPOTS :=
FLOW := $(BUILD)/flow$(if $(SPOTS),_spots$(SPOTS))
RTL_FILES := rtl/files.f
SDC := constraints/func.sdc
SDC_HELPERS := /opt/signoff
FLOW_ENV := env FLOW_DIR=$(FLOW) SDC=$(SDC) FLOW_HOME=$(FLOW_HOME)
COMMON := flow/common.tcl flow/settings.tcl tools/layout_hooks.tcl $(SDC)

# A stage runs again only when the sum over its command and the content of
# its inputs differs from the one that its last good run left.
# $(call stage,NAME,INPUTS,COMMAND)
define stage
	@mkdir -p $(FLOW)/$(1)
	@inputs=$$(sha256sum $(2)) || { echo "$(1): inputs missing"; exit 1; }; \
	sum=$$(printf '%s\n%s\n' "$(3)" "$$inputs" | sha256sum | cut -d' ' -f1); \
	if [ -f $(FLOW)/$(1)/$(1).sum ] && [ "$$sum" = "$$(cat $(FLOW)/$(1)/$(1).sum)" ]; then \
	  echo "$(1): up to date"; \
	else \
	  rm -f $(FLOW)/$(1)/$(1).sum; \
	  echo "$(1): running, log in $(FLOW)/$(1)/$(1).log"; \
	  start=$$(date +%s); \
	  ( $(3) ) > $(FLOW)/$(1)/$(1).log 2>&1 || { echo "$(1): failed"; tail -5 $(FLOW)/$(1)/$(1).log; exit 1; }; \
	  echo "$(1): $$(( $$(date +%s) - start )) s" | tee $(FLOW)/$(1)/$(1).time; \
	  echo "$$sum" > $(FLOW)/$(1)/$(1).sum; \
	fi
endef

flow: place picture

synth:
	$(call stage,synth,tools/synth.tcl scripts/cells_by_unit.py $(RTL_FILES) $(shell cat $(RTL_FILES) 2>/dev/null) $(SDC),\
	  env TOP=$(TOP) REPO=$(CURDIR) RTL_FILES=$(RTL_FILES) SDC=$(SDC) SDC_DIR=$(SDC_HELPERS) SPOTS=$(SPOTS) \
	  SYNTH_DIR=$(FLOW)/synth THREADS=$(THREADS) $(SYNTHESIS) && \
	  python3 scripts/cells_by_unit.py $(FLOW)/synth/$(TOP).v $(addprefix --liberty ,$(SLOW_LIBS)) \
	  -o $(FLOW)/synth/cells_by_unit.txt)

floorplan: synth
	$(call stage,floorplan,flow/floorplan.tcl $(COMMON) $(FLOW)/synth/$(TOP).v,\
	  $(FLOW_ENV) NETLIST=$(FLOW)/synth/$(TOP).v $(LAYOUT) flow/floorplan.tcl)

scan_swap: floorplan
	$(call stage,scan_swap,flow/scan_swap.tcl $(COMMON) $(FLOW)/floorplan/floorplan.odb,\
	  $(FLOW_ENV) $(LAYOUT) flow/scan_swap.tcl)

pdn: scan_swap
	$(call stage,pdn,flow/pdn.tcl $(COMMON) $(FLOW)/scan_swap/scan_swap.odb,\
	  $(FLOW_ENV) $(LAYOUT) flow/pdn.tcl)

place: pdn
	$(call stage,place,flow/place.tcl flow/scan_stitch.tcl $(COMMON) $(FLOW)/pdn/pdn.odb,\
	  $(FLOW_ENV) $(LAYOUT) flow/place.tcl)

picture: place
	$(call stage,picture,flow/picture.tcl flow/settings.tcl $(FLOW)/place/$(TOP).def,\
	  env DEF=$(FLOW)/place/$(TOP).def IMAGE=$(FLOW)/place/placement.png WIDTH=800 \
	  $(PICTURE) flow/picture.tcl)

SHIFT_SDC := constraints/shift.sdc
SHIFT_ENV := env FLOW_DIR=$(FLOW) SDC=$(SHIFT_SDC) FLOW_HOME=$(FLOW_HOME)
LAYOUT_COMMON := flow/corners.tcl tools/layout_hooks.tcl $(COMMON)

cts: place
	$(call stage,cts,flow/cts.tcl flow/cts_shift.tcl $(LAYOUT_COMMON) $(SHIFT_SDC) $(SDC_HELPERS)/sdc.tcl $(FLOW)/place/place.odb,\
	  $(FLOW_ENV) $(LAYOUT) flow/cts.tcl && $(SHIFT_ENV) $(LAYOUT) flow/cts_shift.tcl)

route: cts
	$(call stage,route,flow/route.tcl $(LAYOUT_COMMON) $(SDC_HELPERS)/sdc.tcl $(FLOW)/cts/cts.odb,\
	  $(FLOW_ENV) $(LAYOUT) flow/route.tcl)

# Shift mode first, so that the functional mode has the last word
eco: route
	$(call stage,eco,flow/eco.tcl $(LAYOUT_COMMON) $(SHIFT_SDC) $(SDC_HELPERS)/sdc.tcl $(FLOW)/route/route.odb,\
	  $(SHIFT_ENV) MODE=shift ECO_INPUT=route $(LAYOUT) flow/eco.tcl && \
	  $(FLOW_ENV) MODE=func ECO_INPUT=eco $(LAYOUT) flow/eco.tcl)

GDS_LAYOUTS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
               $(KIT)/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds
LYT := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt

finish: eco
	$(call stage,finish,flow/finish.tcl flow/final_timing.tcl flow/gds.py flow/layout_picture.tcl $(LAYOUT_COMMON) $(SHIFT_SDC) $(FLOW)/eco/eco.odb,\
	  $(FLOW_ENV) $(LAYOUT) flow/finish.tcl && \
	  $(FLOW_ENV) MODE=func $(LAYOUT) flow/final_timing.tcl && \
	  $(SHIFT_ENV) MODE=shift $(LAYOUT) flow/final_timing.tcl && \
	  $(KLAYOUT_PYTHON) flow/gds.py --def $(FLOW)/final/$(TOP).def --tech $(LYT) \
	    --lef-list $(FLOW)/final/lef_files.txt $(addprefix --gds ,$(GDS_LAYOUTS)) --output $(FLOW)/final/$(TOP).gds && \
	  env DEF=$(FLOW)/final/$(TOP).def IMAGE=$(FLOW)/final/layout.png WIDTH=800 $(PICTURE) flow/layout_picture.tcl)

layout: finish

# Hand-off views, one layout session a corner
HANDOFF := $(BUILD)/handoff

handoff: finish
	$(call stage,views,flow/views.tcl flow/settings.tcl constraints/func.sdc constraints/shift.sdc $(FLOW)/final/final.odb $(FLOW)/final/$(TOP).gds,\
	  mkdir -p $(HANDOFF) && \
	  for corner in slow fast; do \
	    env FLOW_DIR=$(FLOW) SDC=$(SDC) CORNER=$$corner HANDOFF_DIR=$(HANDOFF) $(LAYOUT) flow/views.tcl || exit 1; \
	  done && \
	  cp $(FLOW)/final/$(TOP).v $(FLOW)/final/$(TOP).power.v $(FLOW)/final/$(TOP).gds $(HANDOFF)/ && \
	  cp constraints/func.sdc $(HANDOFF)/$(TOP).func.sdc && cp constraints/shift.sdc $(HANDOFF)/$(TOP).shift.sdc)
	@ls -l $(HANDOFF)

# A global route of the placed design, for its overflow; no stage reads it
route-trial: place
	$(call stage,route_trial,flow/route_trial.tcl $(COMMON) $(FLOW)/place/place.odb,\
	  $(FLOW_ENV) $(LAYOUT) flow/route_trial.tcl)

# ---------------------------------------------------------------------------
# Layout checks
# ---------------------------------------------------------------------------

REPORTS := $(FLOW)/reports
STRAP_WIDTH := $(shell sed -n 's/^set strap_width //p' flow/settings.tcl)

# Clock insertion, skew and crossing pairs, one session a mode
# $(call clock_report,REPORT_DIR,LIMIT_SETTINGS)
define clock_report
	@mkdir -p $(1)
	@status=0; \
	for mode in func shift; do \
	  env $(2) FLOW_DIR=$(FLOW) SDC=constraints/$$mode.sdc MODE=$$mode DB=$(FLOW)/final/final.odb \
	    REPORT_DIR=$(1) $(LAYOUT) scripts/clock_report.tcl > $(1)/clock_report_$$mode.log 2>&1 || status=1; \
	done; \
	cat $(1)/clock_report_func.txt $(1)/clock_report_shift.txt > $(1)/clock_report.txt || status=1; \
	cat $(1)/clock_report.txt; \
	exit $$status
endef

clock-report: finish
	$(call clock_report,$(REPORTS),)

# The report must fail once the core insertion limit is lowered to 1 ns
clock-report-bad: finish
	@scratch=$$(mktemp -d); \
	if $(MAKE) --no-print-directory clock-report-into SCRATCH=$$scratch LIMITS=CORE_INSERTION_LIMIT=1.0 > $$scratch/run.log 2>&1; then \
	  echo "clock-report-bad: the report passed with a 1 ns insertion limit"; rm -rf $$scratch; exit 1; \
	fi; \
	grep 'FAIL' $$scratch/clock_report.txt; \
	echo "clock-report-bad: the report failed with a 1 ns insertion limit"; rm -rf $$scratch

clock-report-into:
	$(call clock_report,$(SCRATCH),$(LIMITS))

# Stage times, slack tables and routing checks of the layout, in one file
layout-report: finish
	@mkdir -p $(REPORTS)
	@for stage in place cts route eco finish; do cat $(FLOW)/$$stage/$$stage.time; done > $(REPORTS)/layout.txt
	@for file in cts/timing.rpt cts/shift_timing.rpt route/global_timing.rpt route/repaired_timing.rpt \
	    route/timing.rpt route/checks.rpt eco/eco_shift.rpt eco/eco_func.rpt eco/timing_func.rpt \
	    final/timing_func.rpt final/timing_shift.rpt; do \
	  printf '\n== %s\n' $$file; sed -n '/^tns max/q;p' $(FLOW)/$$file; \
	done >> $(REPORTS)/layout.txt
	@cat $(REPORTS)/layout.txt

utilization: finish
	@mkdir -p $(REPORTS)
	env DEF=$(FLOW)/final/$(TOP).def REPORT=$(REPORTS)/utilization.txt $(LAYOUT) scripts/utilization.tcl

# The check must fail against a target of 50%
utilization-bad: finish
	@scratch=$$(mktemp -d); \
	if env DEF=$(FLOW)/final/$(TOP).def REPORT=$$scratch/utilization.txt UTILIZATION_TARGET=50 \
	    $(LAYOUT) scripts/utilization.tcl > $$scratch/run.log 2>&1; then \
	  echo "utilization-bad: the check passed against 50%"; rm -rf $$scratch; exit 1; \
	fi; \
	grep 'utilization' $$scratch/utilization.txt; \
	echo "utilization-bad: the check failed against 50%"; rm -rf $$scratch

check-gds: finish
	@mkdir -p $(REPORTS)
	@$(KLAYOUT_PYTHON) scripts/check_gds.py $(FLOW)/final/$(TOP).gds --strap-width $(STRAP_WIDTH) \
	  > $(REPORTS)/check_gds.txt; status=$$?; cat $(REPORTS)/check_gds.txt; exit $$status

# The check must fail on a copy of the GDS with one TopMetal2 box added
check-gds-bad: finish
	@scratch=$$(mktemp -d); \
	$(KLAYOUT_PYTHON) -c 'import sys, klayout.db as k; l = k.Layout(); l.read(sys.argv[1]); \
	  l.top_cell().shapes(l.layer(134, 0)).insert(k.Box(100000, 100000, 110000, 110000)); l.write(sys.argv[2])' \
	  $(FLOW)/final/$(TOP).gds $$scratch/topmetal2.gds || exit 1; \
	if $(KLAYOUT_PYTHON) scripts/check_gds.py $$scratch/topmetal2.gds --strap-width $(STRAP_WIDTH) > $$scratch/check.log 2>&1; then \
	  echo "check-gds-bad: the check passed a TopMetal2 box"; rm -rf $$scratch; exit 1; \
	fi; \
	grep 'FAIL' $$scratch/check.log; \
	echo "check-gds-bad: the check failed on a TopMetal2 box"; rm -rf $$scratch

check-floorplan: place
	env DEF=$(FLOW)/place/$(TOP).def SDC=$(SDC) $(LAYOUT) scripts/check_floorplan.tcl

# The check must fail on a copy of the placed design with one delay-line
# macro flipped, so that its pins face away from its channel.
check-floorplan-bad: check-floorplan
	@scratch=$$(mktemp -d); \
	sed -E '/g_delay\\\[0\\\]\.u_delay_ram\.u_macro RM_/ s/\) N \+ HALO/) FS + HALO/' \
	  $(FLOW)/place/$(TOP).def > $$scratch/flipped.def; \
	env DEF=$$scratch/flipped.def SDC=$(SDC) $(LAYOUT) scripts/check_floorplan.tcl > $$scratch/check.log 2>&1; \
	status=$$?; \
	grep '^FAIL' $$scratch/check.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL: g_delay.*0.*u_delay_ram' $$scratch/check.log; then \
	  echo "check-floorplan-bad: the check failed on the flipped macro"; rm -rf $$scratch; \
	else \
	  echo "check-floorplan-bad: the check did not fail on the flipped macro"; rm -rf $$scratch; exit 1; \
	fi

tool-versions:
	@$(TOOL_VERSIONS)

include tools/sim.mk
include tests/tests.mk
include ci.mk
