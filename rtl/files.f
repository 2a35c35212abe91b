rtl/nzara_pkg.sv
rtl/clock_mux.sv
rtl/clock_delay.sv
rtl/clock_gate.sv
rtl/sync_cell.sv
rtl/revision_tie.sv
rtl/sram_2p_512x32.sv
rtl/event_counter.sv
rtl/clock_reset.sv
rtl/deinterleaver.sv
rtl/geometry_unit.sv
rtl/spot_lane.sv
rtl/rotation_fixup.sv
rtl/lane_serializer.sv
rtl/bank_queue.sv
rtl/bank_crossbar.sv
rtl/merge_engine.sv
rtl/line_readout.sv
rtl/axi_regs.sv
rtl/nzara_dil.sv
