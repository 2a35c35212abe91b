# Nzara-DIL build

include tools/tools.mk

TOP := nzara_dil
BUILD := build
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: help flow synth floorplan scan_swap pdn place picture route-trial \
        check-floorplan check-floorplan-bad tool-versions

help:
	@echo "make synth | floorplan | scan_swap | pdn | place | flow | check-floorplan"

# ---------------------------------------------------------------------------
# Layout flow
# ---------------------------------------------------------------------------

FLOW := $(BUILD)/flow
RTL_FILES := rtl/files.f
SDC := constraints/func.sdc
SDC_HELPERS := /opt/signoff
FLOW_ENV := env FLOW_DIR=$(FLOW) SDC=$(SDC) FLOW_HOME=$(FLOW_HOME)
COMMON := flow/common.tcl flow/settings.tcl $(SDC)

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
	  env TOP=$(TOP) REPO=$(CURDIR) RTL_FILES=$(RTL_FILES) SDC=$(SDC) SDC_DIR=$(SDC_HELPERS) \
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

# A global route of the placed design, for its overflow; no stage reads it
route-trial: place
	$(call stage,route_trial,flow/route_trial.tcl $(COMMON) $(FLOW)/place/place.odb,\
	  $(FLOW_ENV) $(LAYOUT) flow/route_trial.tcl)

# ---------------------------------------------------------------------------
# Layout checks
# ---------------------------------------------------------------------------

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
