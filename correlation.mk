# Flow timing against the sign-off's, clock pin by clock pin and endpoint by endpoint

# SIGNOFF_OUT is the sign-off's output folder, SPEF_DIR holds each corner's
# SPEF, the flow's own by default. The tables only report differences.
SIGNOFF_OUT :=
SPEF_DIR = $(FLOW)/final/parasitics
CORRELATION = $(FLOW)/correlation
CORRELATION_DB = $(FLOW)/final/final.odb
CORRELATION_GROUPS := \
  --group 'ports=^[^./]+$$' \
  --group 'lanes=^g_lane\[' \
  --group 'bank merge engines=^g_bank\[[0-9]+\]\.u_merge_engine\.' \
  --group 'bank SRAMs=^g_bank\[[0-9]+\]\.u_bank_ram\.' \
  --group 'delay-line SRAMs=^g_delay\[' \
  --group 'crossbar=^u_crossbar\.' \
  --group 'AXI registers=^u_axi_regs\.' \
  --group 'readout=^u_readout\.' \
  --group 'deinterleaver=^u_deinterleaver\.' \
  --group 'geometry=^u_geometry\.' \
  --group 'rotation fix-up=^u_rotation_fixup\.' \
  --group 'serializer=^u_serializer\.' \
  --group 'outside counter=^u_outside_counter\.' \
  --group 'clock and reset=^u_clock_reset\.'

.PHONY: correlation

# $(call timing_dump,MODE,CORNER,SDC)
define timing_dump
	@start=$$(date +%s); \
	env FLOW_DIR=$(FLOW) FLOW_HOME=$(FLOW_HOME) MODE=$(1) CORNER=$(2) SDC=$(3) DB=$(CORRELATION_DB) \
	  SPEF=$(SPEF_DIR)/$(2).spef OUT=$(CORRELATION) \
	  $(LAYOUT) scripts/timing_dump.tcl > $(CORRELATION)/timing_dump_$(1)_$(2).log 2>&1 \
	  || { tail -5 $(CORRELATION)/timing_dump_$(1)_$(2).log; exit 1; }; \
	echo "timing dump $(1) $(2): $$(( $$(date +%s) - start )) s"
endef

# $(call correlate,MODE,CORNER,SIGN-OFF CORNER)
define correlate
	python3 scripts/correlate.py --flow-dir $(CORRELATION) --signoff-dir $(SIGNOFF_OUT)/timing/$(1)/$(3) \
	  --mode $(1) --corner $(2) $(CORRELATION_GROUPS) >> $(CORRELATION)/correlation.txt
endef

correlation:
	@test -n "$(SIGNOFF_OUT)" -a -n "$(SPEF_DIR)" || { echo "correlation: give SIGNOFF_OUT=FOLDER SPEF_DIR=FOLDER"; exit 1; }
	@mkdir -p $(CORRELATION)
	@rm -f $(CORRELATION)/correlation.txt $(CORRELATION)/*.tsv
	$(call timing_dump,func,slow,$(SDC))
	$(call timing_dump,func,fast,$(SDC))
	$(call timing_dump,shift,slow,$(SHIFT_SDC))
	$(call timing_dump,shift,fast,$(SHIFT_SDC))
	@status=0; \
	$(call correlate,func,slow,slow_1p08V_125C) || status=1; \
	$(call correlate,func,fast,fast_1p32V_m40C) || status=1; \
	$(call correlate,shift,slow,slow_1p08V_125C) || status=1; \
	$(call correlate,shift,fast,fast_1p32V_m40C) || status=1; \
	cat $(CORRELATION)/correlation.txt; \
	exit $$status
