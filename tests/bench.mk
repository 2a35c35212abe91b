# Testbench on faulty RTL, included by the top-level Makefile after tests/tests.mk

.PHONY: bench-bad

BENCH_BAD_DIR = $(TEST_DIR)/bench_bad
BENCH_FIXUP_SED := tests/cases/release_diff_fixup_bit3.sed

# A copy of rtl/ and tb/ with one RTL file changed by a sed script, built and
# run as the sign-off runs the bench. The bench exits 0 on either verdict, so
# the run counts as failed when it ends with BENCH FAIL or stops on a failed
# assertion, and it must print the expected line as well.
# $(call bench_fault,NAME,RTL_FILE,SED_FILE,PLUSARGS,FAILURE_PATTERN)
define bench_fault
	@rm -rf $(BENCH_BAD_DIR)/$(1)
	@mkdir -p $(BENCH_BAD_DIR)/$(1)/copy
	@cp -r rtl tb $(BENCH_BAD_DIR)/$(1)/copy/
	@sed -i -f $(3) $(BENCH_BAD_DIR)/$(1)/copy/rtl/$(2)
	@! cmp -s rtl/$(2) $(BENCH_BAD_DIR)/$(1)/copy/rtl/$(2) \
	  || { echo "bench-bad $(1): the lines of $(3) were not found in rtl/$(2)"; exit 1; }
	$(call expect_failure,bench-bad $(1),$(BENCH_BAD_DIR)/$(1)/run.log,\
	  cd $(BENCH_BAD_DIR)/$(1)/copy && \
	  $(call verilate,tb/nzara_dil_tb.f,$(KIT_PRIMITIVES),nzara_dil_tb,NZARA_SPOTS=16,$(abspath $(BENCH_BAD_DIR)/$(1)/build)) && \
	  $(abspath $(BENCH_BAD_DIR)/$(1)/build)/nzara_dil_tb $(4) < /dev/null && \
	  ! grep -qx 'BENCH FAIL' $(abspath $(BENCH_BAD_DIR)/$(1)/run.log),\
	  $(5))
	@rm -rf $(BENCH_BAD_DIR)/$(1)/copy $(BENCH_BAD_DIR)/$(1)/build
endef

# Release 2.0's bank map M234, whose queues overflow under the jitter run's
# encoder words. Bit 3 of the offset that the rotation fix-up multiplies stuck
# at 1, which moves the frames placed after an offset write at the half edge
# inside a quarter cycle. The hold decision one core edge early, so that a
# close at the edge that takes a readout's last beat is not held. A metal
# revision of REVISION that the bench does not know. The serializer sending
# the lanes' operations during the clear after a core reset, so that those of
# frames handed before the reset are counted as drops.
bench-bad:
	$(call bench_fault,jitter_drop_m234,nzara_pkg.sv,tests/cases/bench_bank_map_m234.sed,\
	  +test=jitter_drop +seed=11,^MISMATCH cycle [0-9]+: QUEUE_DROPS [0-9]+: operations were dropped under encoder jitter)
	$(call bench_fault,fixup_bit3,rotation_fixup.sv,$(BENCH_FIXUP_SED),\
	  +test=fixup_half_edge +seed=11,^MISMATCH cycle [0-9]+: window [0-9]+ )
	$(call bench_fault,close_hold_early,line_readout.sv,tests/cases/bench_close_hold_early.sed,\
	  +test=close_edges +seed=4,^MISMATCH cycle [0-9]+: close_edges w = E: CLOSES_HELD reads [0-9]+)
	$(call bench_fault,revision_metal,axi_regs.sv,tests/cases/bench_revision_metal.sed,\
	  +test=quarter_reset +seed=7,^MISMATCH cycle [0-9]+: REVISION read 0x03030001 expected 0x03030000 after the)
	$(call bench_fault,stale_operations,lane_serializer.sv,tests/cases/bench_stale_operations.sed,\
	  +test=core_reset_stale +seed=5,^MISMATCH cycle [0-9]+: QUEUE_DROPS reads [1-9][0-9]* \([0-9a-f]+\))
