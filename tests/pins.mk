# Pin check, included by the top-level Makefile

.PHONY: check-pins check-pins-final check-pins-bad

PYTHON ?= python3
PIN_MAP := flow/pin_map.csv
PIN_MAP_GENERATED = $(FLOW)/floorplan/pin_map.csv
PIN_MACRO_LEF := $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
PINS_BAD_DIR := $(BUILD)/check_pins_bad
PINS_PLACED = $(FLOW)/place/$(TOP).def

# $(call check_pins,COMMITTED,GENERATED,DEF)
check_pins = $(PYTHON) scripts/check_pins.py --committed $(1) --generated $(2) --def $(3) --lef $(PIN_MACRO_LEF)

check-pins: place
	@$(call check_pins,$(PIN_MAP),$(PIN_MAP_GENERATED),$(PINS_PLACED))

check-pins-final: finish
	@$(call check_pins,$(PIN_MAP),$(PIN_MAP_GENERATED),$(FLOW)/final/$(TOP).def)

# Place of a pin in a DEF: awk -v pin=NAME
define def_pin_place
$$1 == "PINS" { pins = 1 }
$$1 == "END" && $$2 == "PINS" { pins = 0 }
$$1 == "-" { inside = pins && $$2 == pin }
inside && ($$2 == "PLACED" || $$2 == "FIXED") { print $$4, $$5; exit }
endef
export def_pin_place

# A DEF with a pin moved: awk -v pin=NAME -v place="X Y"
define def_pin_move
$$1 == "PINS" { pins = 1 }
$$1 == "END" && $$2 == "PINS" { pins = 0 }
$$1 == "-" { inside = pins && $$2 == pin }
inside && ($$2 == "PLACED" || $$2 == "FIXED") { split(place, point, " "); $$4 = point[1]; $$5 = point[2]; inside = 0 }
{ print }
endef
export def_pin_move

# The check must fail on four broken copies:
#   swapped  smp_data[3] and smp_data[4] trade places in the placed DEF
#   track    swath_data[7] one Metal3 track (0.42 um) north
#   side     axi_wdata[5] on the south edge at the same x
#   row      the delay-line column one row (3.78 um) higher in a copy of the
#            flow settings, whose floorplan writes the generated map
# The track and side faults move the pin in a copy of the committed map and
# in the DEF alike, so that the layout matches its map and only the map's
# rules can catch them.
check-pins-bad: check-pins
	@rm -rf $(PINS_BAD_DIR) && mkdir -p $(PINS_BAD_DIR)
	@three=$$(awk -v pin='smp_data[3]' "$$def_pin_place" $(PINS_PLACED)); \
	four=$$(awk -v pin='smp_data[4]' "$$def_pin_place" $(PINS_PLACED)); \
	test -n "$$three" && test -n "$$four" || { echo "check-pins-bad: smp_data[3] or [4] not placed in $(PINS_PLACED)"; exit 1; }; \
	awk -v pin='smp_data[3]' -v place="$$four" "$$def_pin_move" $(PINS_PLACED) | \
	  awk -v pin='smp_data[4]' -v place="$$three" "$$def_pin_move" > $(PINS_BAD_DIR)/swapped.def; \
	test "$$(diff $(PINS_PLACED) $(PINS_BAD_DIR)/swapped.def | grep -c '^>')" -eq 2 \
	  || { echo "check-pins-bad: the swap did not apply"; exit 1; }
	$(call expect_failure,check-pins-bad swapped,$(PINS_BAD_DIR)/swapped.log,\
	  $(call check_pins,$(PIN_MAP),$(PIN_MAP_GENERATED),$(PINS_BAD_DIR)/swapped.def),\
	  ^FAIL: layout pin smp_data\[3\] on Metal3 at )
	@point=$$(awk -v pin='swath_data[7]' "$$def_pin_place" $(PINS_PLACED)); \
	test -n "$$point" || { echo "check-pins-bad: swath_data[7] not placed in $(PINS_PLACED)"; exit 1; }; \
	awk -v pin='swath_data[7]' -v place="$${point% *} $$(( $${point#* } + 420 ))" "$$def_pin_move" \
	  $(PINS_PLACED) > $(PINS_BAD_DIR)/track.def; \
	awk -F, -v OFS=, '$$1 == "pin" && $$2 == "swath_data[7]" { $$7 = sprintf("%.3f", $$7 + 0.42) } { print }' \
	  $(PIN_MAP) > $(PINS_BAD_DIR)/track.csv; \
	! cmp -s $(PIN_MAP) $(PINS_BAD_DIR)/track.csv || { echo "check-pins-bad: swath_data[7] not in $(PIN_MAP)"; exit 1; }
	$(call expect_failure,check-pins-bad track,$(PINS_BAD_DIR)/track.log,\
	  $(call check_pins,$(PINS_BAD_DIR)/track.csv,$(PINS_BAD_DIR)/track.csv,$(PINS_BAD_DIR)/track.def),\
	  ^FAIL: swath: swath_data\[7\] stands 4.200 after swath_data\[6\])
	@point=$$(awk -v pin='axi_wdata[5]' "$$def_pin_place" $(PINS_PLACED)); \
	test -n "$$point" || { echo "check-pins-bad: axi_wdata[5] not placed in $(PINS_PLACED)"; exit 1; }; \
	awk -v pin='axi_wdata[5]' -v place="$${point% *} 360" "$$def_pin_move" $(PINS_PLACED) > $(PINS_BAD_DIR)/side.def; \
	awk -F, -v OFS=, '$$1 == "pin" && $$2 == "axi_wdata[5]" { $$7 = "0.360" } { print }' \
	  $(PIN_MAP) > $(PINS_BAD_DIR)/side.csv; \
	! cmp -s $(PIN_MAP) $(PINS_BAD_DIR)/side.csv || { echo "check-pins-bad: axi_wdata[5] not in $(PIN_MAP)"; exit 1; }
	$(call expect_failure,check-pins-bad side,$(PINS_BAD_DIR)/side.log,\
	  $(call check_pins,$(PINS_BAD_DIR)/side.csv,$(PINS_BAD_DIR)/side.csv,$(PINS_BAD_DIR)/side.def),\
	  ^FAIL: pin axi_wdata\[5\]: centre .* is not on the north edge)
	@mkdir -p $(PINS_BAD_DIR)/row && cp -r flow $(PINS_BAD_DIR)/row/
	@sed -i 's/^set delay_column_bottom 400.0$$/set delay_column_bottom 403.78/' $(PINS_BAD_DIR)/row/flow/settings.tcl
	@! cmp -s flow/settings.tcl $(PINS_BAD_DIR)/row/flow/settings.tcl \
	  || { echo "check-pins-bad: no 'set delay_column_bottom 400.0' in flow/settings.tcl"; exit 1; }
	@echo "check-pins-bad row: floorplan of the copy, log in $(PINS_BAD_DIR)/row/floorplan.log"; \
	env FLOW_DIR=$(PINS_BAD_DIR)/row SDC=$(SDC) FLOW_HOME=$(FLOW_HOME) NETLIST=$(FLOW)/synth/$(TOP).v \
	  $(LAYOUT) $(PINS_BAD_DIR)/row/flow/floorplan.tcl > $(PINS_BAD_DIR)/row/floorplan.log 2>&1 \
	  || { echo "check-pins-bad row: the floorplan failed"; tail -5 $(PINS_BAD_DIR)/row/floorplan.log; exit 1; }
	$(call expect_failure,check-pins-bad row,$(PINS_BAD_DIR)/row.log,\
	  $(call check_pins,$(PIN_MAP),$(PINS_BAD_DIR)/row/floorplan/pin_map.csv,$(PINS_PLACED)),\
	  ^FAIL: generated map record [0-9]+ differs)
	@rm -rf $(PINS_BAD_DIR)/*.def $(PINS_BAD_DIR)/row/flow $(PINS_BAD_DIR)/row/floorplan/floorplan.odb
