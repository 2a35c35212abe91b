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
        clock-report-bad clock-report-into clock-report-faults utilization-bad check-gds-bad layout-report \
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
COMMON := flow/common.tcl flow/settings.tcl flow/parasitics.tcl flow/extract.tcl tools/layout_hooks.tcl $(SDC)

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
	$(call stage,floorplan,flow/floorplan.tcl flow/pin_map.tcl flow/pin_map.csv $(COMMON) $(FLOW)/synth/$(TOP).v,\
	  $(FLOW_ENV) NETLIST=$(FLOW)/synth/$(TOP).v $(LAYOUT) flow/floorplan.tcl)

# The committed pin map is renewed only here, from the floorplan's map
.PHONY: pin-map
pin-map:
	@test -f $(FLOW)/floorplan/pin_map.csv || { echo "pin-map: no generated map, run make floorplan"; exit 1; }
	cp $(FLOW)/floorplan/pin_map.csv flow/pin_map.csv
	@git diff --stat -- flow/pin_map.csv

scan_swap: floorplan
	$(call stage,scan_swap,flow/scan_swap.tcl $(COMMON) $(FLOW)/floorplan/floorplan.odb,\
	  $(FLOW_ENV) $(LAYOUT) flow/scan_swap.tcl)

pdn: scan_swap
	$(call stage,pdn,flow/pdn.tcl $(COMMON) $(FLOW)/scan_swap/scan_swap.odb,\
	  $(FLOW_ENV) $(LAYOUT) flow/pdn.tcl)

place: pdn
	$(call stage,place,flow/place.tcl flow/scan_stitch.tcl flow/macro_ties.tcl flow/spare_cells.tcl $(COMMON) $(FLOW)/pdn/pdn.odb,\
	  $(FLOW_ENV) $(LAYOUT) flow/place.tcl)

picture: place
	$(call stage,picture,flow/picture.tcl flow/settings.tcl $(FLOW)/place/$(TOP).def,\
	  env DEF=$(FLOW)/place/$(TOP).def IMAGE=$(FLOW)/place/placement.png WIDTH=800 \
	  $(PICTURE) flow/picture.tcl)

SHIFT_SDC := constraints/shift.sdc
SHIFT_ENV := env FLOW_DIR=$(FLOW) SDC=$(SHIFT_SDC) FLOW_HOME=$(FLOW_HOME)
LAYOUT_COMMON := flow/corners.tcl tools/layout_hooks.tcl $(COMMON)

cts: place
	$(call stage,cts,flow/cts.tcl flow/cts_shift.tcl flow/crossing_gates.tcl $(LAYOUT_COMMON) $(SHIFT_SDC) $(SDC_HELPERS)/sdc.tcl $(FLOW)/place/place.odb,\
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
	$(call stage,finish,flow/finish.tcl flow/pin_map.tcl flow/final_timing.tcl flow/gds.py flow/layout_picture.tcl $(LAYOUT_COMMON) $(SHIFT_SDC) $(FLOW)/eco/eco.odb,\
	  $(FLOW_ENV) $(LAYOUT) flow/finish.tcl && \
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
	  env DEF=$(FLOW)/final/$(TOP).def PIN_MAP=$(FLOW)/final/pin_map.csv IMAGE=$(FLOW)/final/layout.png WIDTH=800 $(PICTURE) flow/layout_picture.tcl)

layout: finish

# Hand-off views, one layout session a corner and mode
HANDOFF := $(BUILD)/handoff
HANDOFF_VIEWS := $(TOP).gds $(TOP).lef \
  $(TOP)_func_slow.lib $(TOP)_func_typ.lib $(TOP)_func_fast.lib \
  $(TOP)_shift_slow.lib $(TOP)_shift_typ.lib $(TOP)_shift_fast.lib \
  $(TOP)_slow.spef $(TOP)_typ.spef $(TOP)_fast.spef $(TOP).v $(TOP).physical.v $(TOP).func.sdc $(TOP).shift.sdc \
  $(TOP).pins.csv $(TOP).pins.txt $(TOP).scan_chains.txt crossing_pairs.csv $(TOP).spares.csv

.PHONY: handoff-bad pin-map-bad

# Every view present, not empty and in the manifest: $(call handoff_check,DIR)
handoff_check = status=0; \
  [ -s $(1)/MANIFEST ] || { echo "FAIL: MANIFEST is missing or empty"; status=1; }; \
  for view in $(HANDOFF_VIEWS); do \
    if [ ! -s $(1)/$$view ]; then \
      echo "FAIL: $$view is missing or empty"; status=1; \
    elif ! awk '{print $$1}' $(1)/MANIFEST 2>/dev/null | grep -qxF $$view; then \
      echo "FAIL: $$view is not in the MANIFEST"; status=1; \
    fi; \
  done; \
  [ $$status -eq 0 ] && echo "handoff: $(words $(HANDOFF_VIEWS)) views and the MANIFEST in $(1)"; \
  exit $$status

# The views of the layout in FLOW
SCAN_CHAINS = $(FLOW)/place/scan_chains.txt

handoff: finish clock-report
	@test -s $(REPORTS)/crossing_pairs.csv || { echo "handoff: $(REPORTS)/crossing_pairs.csv is missing"; exit 1; }
	$(call stage,views,flow/views.tcl flow/settings.tcl scripts/pin_map.py $(FLOW)/final/parasitics/nominal.spef constraints/func.sdc constraints/shift.sdc \
	  scripts/spare_list.py $(FLOW)/final/final.odb $(FLOW)/final/$(TOP).def $(FLOW)/final/$(TOP).gds $(SCAN_CHAINS) \
	  $(REPORTS)/crossing_pairs.csv,\
	  rm -rf $(HANDOFF) && mkdir -p $(HANDOFF) && \
	  for corner in slow typ fast; do \
	    for mode in func shift; do \
	      env FLOW_DIR=$(FLOW) FLOW_HOME=$(FLOW_HOME) SDC=constraints/$$mode.sdc MODE=$$mode CORNER=$$corner \
	        HANDOFF_DIR=$(HANDOFF) $(LAYOUT) flow/views.tcl || exit 1; \
	    done; \
	  done && \
	  python3 scripts/pin_map.py $(FLOW)/final/$(TOP).def --csv $(HANDOFF)/$(TOP).pins.csv --summary $(HANDOFF)/$(TOP).pins.txt && \
	  python3 scripts/spare_list.py $(FLOW)/final/$(TOP).def --csv $(HANDOFF)/$(TOP).spares.csv && \
	  cp $(FLOW)/final/$(TOP).gds $(HANDOFF)/ && \
	  cp constraints/func.sdc $(HANDOFF)/$(TOP).func.sdc && cp constraints/shift.sdc $(HANDOFF)/$(TOP).shift.sdc && \
	  cp $(SCAN_CHAINS) $(HANDOFF)/$(TOP).scan_chains.txt && \
	  cp $(REPORTS)/crossing_pairs.csv $(HANDOFF)/)
	@printf '%-26s %-10s %-6s %s\n' \
	  file corner mode contents \
	  $(TOP).gds - - 'layout with the kit cells and SRAMs merged in, nothing on TopMetal2' \
	  $(TOP).lef - - 'abstract: signal pins on the edges, supply straps on TopMetal1, obstructions' \
	  $(TOP)_func_slow.lib slow func 'timing model, 1.08 V 125 C, from the slow SPEF' \
	  $(TOP)_func_typ.lib typ func 'timing model, 1.2 V 25 C, from the typical SPEF' \
	  $(TOP)_func_fast.lib fast func 'timing model, 1.32 V -40 C, from the fast SPEF' \
	  $(TOP)_shift_slow.lib slow shift 'timing model of scan shift, 1.08 V 125 C' \
	  $(TOP)_shift_typ.lib typ shift 'timing model of scan shift, 1.2 V 25 C' \
	  $(TOP)_shift_fast.lib fast shift 'timing model of scan shift, 1.32 V -40 C' \
	  $(TOP)_slow.spef slow - 'nominal extraction with LEF via resistance, capacitance x1.12 (C_UNIT)' \
	  $(TOP)_typ.spef typ - 'nominal extraction with LEF via resistance, capacitance x1.0' \
	  $(TOP)_fast.spef fast - 'nominal extraction with LEF via resistance, capacitance x0.88 (C_UNIT)' \
	  $(TOP).v - - 'netlist without physical-only cells and supply pins' \
	  $(TOP).physical.v - - 'netlist of every cell, fill and antenna diodes included, with supply pins' \
	  $(TOP).func.sdc - func 'constraints' \
	  $(TOP).shift.sdc - shift 'constraints' \
	  $(TOP).pins.csv - - 'every port and supply strap: side, layer, position' \
	  $(TOP).pins.txt - - 'port groups by side, supply straps' \
	  $(TOP).scan_chains.txt - shift 'scan chains: clock domain, length, first and last register' \
	  crossing_pairs.csv 'slow fast' func 'register pairs between core_clk and a divided clock, with their arrivals' \
	  $(TOP).spares.csv - - 'spare cells and revision tie pairs: names, cells, groups, regions, places' \
	  > $(HANDOFF)/MANIFEST
	@$(call handoff_check,$(HANDOFF))

# The check must fail on a copy of the hand-off with one timing model emptied
handoff-bad: handoff
	@scratch=$$(mktemp -d); \
	for view in MANIFEST $(HANDOFF_VIEWS); do ln -s $(abspath $(HANDOFF))/$$view $$scratch/$$view; done; \
	rm $$scratch/$(TOP)_func_fast.lib && touch $$scratch/$(TOP)_func_fast.lib; \
	if ( $(call handoff_check,$$scratch) ) > $$scratch/check.log 2>&1; then \
	  echo "handoff-bad: the check passed an empty timing model"; rm -rf $$scratch; exit 1; \
	fi; \
	grep 'FAIL' $$scratch/check.log; \
	echo "handoff-bad: the check failed on an empty timing model"; rm -rf $$scratch

# The pin map must fail on a copy of the DEF's pins with core_clk moved off
# the die edge
pin-map-bad: finish
	@scratch=$$(mktemp -d); \
	sed '/^END PINS/q' $(FLOW)/final/$(TOP).def | \
	  sed '/^    - core_clk /,/PLACED/ s/PLACED ( [0-9]* [0-9]* )/PLACED ( 1000000 1000000 )/' > $$scratch/moved.def; \
	python3 scripts/pin_map.py $$scratch/moved.def --csv $$scratch/pins.csv --summary $$scratch/pins.txt \
	  > $$scratch/run.log 2>&1; \
	status=$$?; \
	cat $$scratch/run.log; \
	if [ $$status -ne 0 ] && grep -q 'core_clk lies on no die edge' $$scratch/run.log; then \
	  echo "pin-map-bad: the pin map failed on core_clk inside the die"; rm -rf $$scratch; \
	else \
	  echo "pin-map-bad: the pin map did not fail on core_clk inside the die"; rm -rf $$scratch; exit 1; \
	fi

# A global route of the placed design, for its overflow; no stage reads it
route-trial: place
	$(call stage,route_trial,flow/route_trial.tcl $(COMMON) $(FLOW)/place/place.odb,\
	  $(FLOW_ENV) $(LAYOUT) flow/route_trial.tcl)

# ---------------------------------------------------------------------------
# Layout checks
# ---------------------------------------------------------------------------

REPORTS := $(FLOW)/reports
STRAP_WIDTH := $(shell sed -n 's/^set strap_width //p' flow/settings.tcl)

# Clock insertion, skew and crossing pairs, one session a mode and corner
CORE_INSERTION_LIMIT := 3.0
DIVIDED_INSERTION_LIMIT := 3.5
CLOCK_SKEW_LIMIT := 0.6
CROSSING_LIMIT := 0.7
CLOCK_LIMITS = CORE_INSERTION_LIMIT=$(CORE_INSERTION_LIMIT) DIVIDED_INSERTION_LIMIT=$(DIVIDED_INSERTION_LIMIT) \
  CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) CROSSING_LIMIT=$(CROSSING_LIMIT)
CLOCK_REPORT_DB := $(FLOW)/final/final.odb
# A folder of each corner's SPEF, such as the sign-off's
CLOCK_REPORT_SPEF := $(FLOW)/final/parasitics

# $(call clock_report,REPORT_DIR)
define clock_report
	@mkdir -p $(1)
	@rm -f $(1)/clock_report*.txt $(1)/crossing_pairs* $(1)/crossing_unpaired_* $(1)/crossing_summary.txt
	@status=0; \
	for corner in slow fast; do \
	  for mode in func shift; do \
	    start=$$(date +%s); \
	    log=$(1)/clock_report_$${mode}_$$corner.log; \
	    env $(CLOCK_LIMITS) FLOW_DIR=$(FLOW) SDC=constraints/$$mode.sdc MODE=$$mode CORNER=$$corner \
	      DB=$(CLOCK_REPORT_DB) REPORT_DIR=$(1) SPEF=$(CLOCK_REPORT_SPEF)/$$corner.spef \
	      $(LAYOUT) scripts/clock_report.tcl > $$log 2>&1 \
	      || { status=1; tail -3 $$log; }; \
	    echo "clock report $$mode $$corner: $$(( $$(date +%s) - start )) s, log in $$log"; \
	  done; \
	done; \
	cat $(1)/clock_report_func_slow.txt $(1)/clock_report_func_fast.txt \
	  $(1)/clock_report_shift_slow.txt $(1)/clock_report_shift_fast.txt > $(1)/clock_report.txt || status=1; \
	cat $(1)/clock_report.txt; \
	python3 scripts/crossing_pairs.py --reports $(1) --limit $(CROSSING_LIMIT) || status=1; \
	exit $$status
endef

clock-report: finish
	$(call clock_report,$(REPORTS))

clock-report-into:
	@test -n "$(SCRATCH)" || { echo "clock-report-into: give SCRATCH=FOLDER"; exit 1; }
	$(call clock_report,$(SCRATCH))

# The report must fail on each of three faults: a core insertion limit of
# 1 ns, a crossing limit of 0.05 ns, and a copy of the layout in which one
# register that captures from core_clk on quarter_clk is a latch.
# $(call clock_report_fault,NAME,SETTINGS,FILE,PATTERN)
define clock_report_fault
	folder=$$scratch/$$(echo '$(1)' | tr ' ' '_'); \
	if $(MAKE) --no-print-directory clock-report-into SCRATCH=$$folder $(2) > $$folder.log 2>&1; then \
	  echo "clock-report-bad: the report passed with $(1)"; rm -rf $$scratch; exit 1; \
	fi; \
	grep -E '$(4)' $$folder/$(3) | head -3; \
	grep -qE '$(4)' $$folder/$(3) \
	  || { echo "clock-report-bad: $(1) failed without the expected line"; rm -rf $$scratch; exit 1; }; \
	echo "clock-report-bad: the report failed with $(1)"
endef

clock-report-bad: finish
	@$(MAKE) --no-print-directory clock-report-faults

clock-report-faults:
	@scratch=$$(mktemp -d); \
	$(call clock_report_fault,a 1 ns insertion limit,CORE_INSERTION_LIMIT=1.0,clock_report.txt,FAIL insertion over 1.0); \
	$(call clock_report_fault,a 0.05 ns crossing limit,CROSSING_LIMIT=0.05,crossing_summary.txt,^FAIL [0-9]+ pair differences over 0.05); \
	env FLOW_DIR=$(FLOW) SDC=constraints/func.sdc DB=$(CLOCK_REPORT_DB) OUTPUT=$$scratch/latch.odb \
	  $(LAYOUT) scripts/latch_crossing_capture.tcl > $$scratch/latch_copy.log 2>&1 \
	  || { echo "clock-report-bad: the copy with a latch was not written"; tail -3 $$scratch/latch_copy.log; rm -rf $$scratch; exit 1; }; \
	grep '^latch_crossing_capture:' $$scratch/latch_copy.log; \
	$(call clock_report_fault,a latch,CLOCK_REPORT_DB=$$scratch/latch.odb,crossing_summary.txt,^FAIL unpaired .*no register); \
	rm -rf $$scratch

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

# $(call utilization_check,FLOW_FOLDER)
define utilization_check
	@mkdir -p $(1)/reports
	env DEF=$(1)/final/$(TOP).def REPORT=$(1)/reports/utilization.txt $(LAYOUT) scripts/utilization.tcl
endef

utilization: finish
	$(call utilization_check,$(FLOW))

# Worst path of each interface and of each named cause, final layout
.PHONY: path-groups
path-groups: finish
	@mkdir -p $(REPORTS)
	@for corner in slow fast; do \
	  $(FLOW_ENV) CORNER=$$corner REPORT=$(REPORTS)/path_groups_$$corner.txt $(LAYOUT) flow/path_groups.tcl \
	    > $(REPORTS)/path_groups_$$corner.log 2>&1 || { tail -5 $(REPORTS)/path_groups_$$corner.log; exit 1; }; \
	done
	@cat $(REPORTS)/path_groups_slow.txt > $(REPORTS)/path_groups.txt
	@tail -n +2 $(REPORTS)/path_groups_fast.txt >> $(REPORTS)/path_groups.txt
	@cat $(REPORTS)/path_groups.txt

# Paths through the registers' asynchronous clears, each mode at the slow
# and fast corners, final layout
.PHONY: clear-arcs clear-arcs-runs clear-arcs-bad clear-arcs-bad-run
CLEAR_ARC_RUNS := func:slow func:fast shift:slow shift:fast

# $(call clear_arc_run,MODE,CORNER,SDC,REPORT)
clear_arc_run = env FLOW_DIR=$(FLOW) FLOW_HOME=$(FLOW_HOME) SDC=$(3) MODE=$(1) CORNER=$(2) \
  EXPECT_PATHS=$(if $(filter func,$(1)),1,0) SPEF=$(FLOW)/final/parasitics/$(2).spef \
  REPORT=$(4) PENDING=signoff/pending $(LAYOUT) scripts/clear_arc_paths.tcl

# The four sessions run side by side on two threads each
clear-arcs: finish
	@$(MAKE) --no-print-directory clear-arcs-runs THREADS=2

clear-arcs-runs:
	@mkdir -p $(REPORTS)
	@for run in $(CLEAR_ARC_RUNS); do \
	  mode=$${run%:*}; corner=$${run#*:}; \
	  ( $(call clear_arc_run,$$mode,$$corner,constraints/$$mode.sdc,$(REPORTS)/clear_arcs_$${mode}_$$corner.txt) \
	    > $(REPORTS)/clear_arcs_$${mode}_$$corner.log 2>&1; echo $$? > $(REPORTS)/clear_arcs_$${mode}_$$corner.status ) & \
	done; wait
	@status=0; for run in $(CLEAR_ARC_RUNS); do \
	  mode=$${run%:*}; corner=$${run#*:}; \
	  sed -n 4,5p $(REPORTS)/clear_arcs_$${mode}_$$corner.txt 2>/dev/null; \
	  grep -E '^(miss|clear_arc_paths)' $(REPORTS)/clear_arcs_$${mode}_$$corner.log \
	    || tail -3 $(REPORTS)/clear_arcs_$${mode}_$$corner.log; \
	  test "$$(cat $(REPORTS)/clear_arcs_$${mode}_$$corner.status)" = 0 || status=1; \
	done; exit $$status

# The check must fail on a copy of the functional constraints that leaves
# the clear arcs untimed
clear-arcs-bad: finish
	@$(MAKE) --no-print-directory clear-arcs-bad-run THREADS=2

clear-arcs-bad-run:
	@scratch=$$(mktemp -d); \
	sed '/sta_preset_clear_arcs_enabled/d' constraints/func.sdc > $$scratch/func.sdc; \
	cmp -s constraints/func.sdc $$scratch/func.sdc && { echo "clear-arcs-bad: no line to remove"; rm -rf $$scratch; exit 1; }; \
	if $(call clear_arc_run,func,slow,$$scratch/func.sdc,$$scratch/report.txt) > $$scratch/run.log 2>&1; then \
	  echo "clear-arcs-bad: the check passed with the clear arcs untimed"; rm -rf $$scratch; exit 1; \
	fi; \
	grep 'clear_arc_paths' $$scratch/run.log; \
	echo "clear-arcs-bad: the check failed with the clear arcs untimed"; rm -rf $$scratch

# The check must fail against a target of 50%
utilization-bad: finish
	@scratch=$$(mktemp -d); \
	if env DEF=$(FLOW)/final/$(TOP).def REPORT=$$scratch/utilization.txt UTILIZATION_TARGET=50 \
	    $(LAYOUT) scripts/utilization.tcl > $$scratch/run.log 2>&1; then \
	  echo "utilization-bad: the check passed against 50%"; rm -rf $$scratch; exit 1; \
	fi; \
	grep 'utilization' $$scratch/utilization.txt; \
	echo "utilization-bad: the check failed against 50%"; rm -rf $$scratch

# $(call gds_check,FLOW_FOLDER)
define gds_check
	@mkdir -p $(1)/reports
	@$(KLAYOUT_PYTHON) scripts/check_gds.py $(1)/final/$(TOP).gds --strap-width $(STRAP_WIDTH) \
	  > $(1)/reports/check_gds.txt; status=$$?; cat $(1)/reports/check_gds.txt; exit $$status
endef

check-gds: finish
	$(call gds_check,$(FLOW))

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

.PHONY: check-floorplan-final check-floorplan-spares-bad

check-floorplan-final: finish
	env DEF=$(FLOW)/final/$(TOP).def SDC=$(SDC) $(LAYOUT) scripts/check_floorplan.tcl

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

# The check must fail on three broken copies of the placed design: a spare
# output wired to a tie net, one revision pair pulled 20 um apart, and one
# spare group without its mux.
# $(call floorplan_fault,NAME,COPY,PATTERN)
define floorplan_fault
	env DEF=$(2) SDC=$(SDC) $(LAYOUT) scripts/check_floorplan.tcl > $(2).log 2>&1; \
	status=$$?; \
	grep '^FAIL' $(2).log; \
	if [ $$status -eq 0 ] || ! grep -q '$(3)' $(2).log; then \
	  echo "check-floorplan-spares-bad: the check did not fail on $(1)"; rm -rf $$scratch; exit 1; \
	fi; \
	echo "check-floorplan-spares-bad: the check failed on $(1)"
endef

check-floorplan-spares-bad: check-floorplan
	@scratch=$$(mktemp -d); \
	sed 's/^    - spare_clock_0_low_0 (/    - spare_clock_0_low_0 ( spare_clock_0_xor2 X ) (/' \
	  $(FLOW)/place/$(TOP).def > $$scratch/output.def; \
	$(call floorplan_fault,a spare output on a net,$$scratch/output.def,^FAIL: spare output spare_clock_0_xor2 X); \
	awk '$$2 == "u_axi_regs.g_metal\\[3\\].u_tie.u_high" && $$5 == "FIXED" { $$7 += 20000 } { print }' \
	  $(FLOW)/place/$(TOP).def > $$scratch/pair.def; \
	$(call floorplan_fault,a revision pair pulled apart,$$scratch/pair.def,^FAIL: revision bit 3: .*not side by side); \
	awk '$$1 == "COMPONENTS" { $$2 -= 1 } $$2 == "spare_clock_0_mux2" { next } \
	  { gsub(/ \( spare_clock_0_mux2 [A-Z0-9]+ \)/, ""); print }' \
	  $(FLOW)/place/$(TOP).def > $$scratch/missing.def; \
	$(call floorplan_fault,a group without its mux,$$scratch/missing.def,^FAIL: spare_clock_0 has no spare_clock_0_mux2); \
	rm -rf $$scratch

tool-versions:
	@$(TOOL_VERSIONS)

include tools/sim.mk
include tests/tests.mk
include tests/pins.mk
include tests/bench.mk
include tests/reset_garbage.mk
include ci.mk
include correlation.mk
