# Settings of the layout flow, by stage

# Design and kit
set top nzara_dil
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# The technology and cell views of the flow scripts' platform, which the
# sign-off reads too. The kit's own technology LEF names its generated vias
# differently, and a DEF written with it does not read back there.
set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set tech_lef $platform_lef/sg13g2_tech.lef
set cell_lefs [list \
  $platform_lef/sg13g2_stdcell.lef \
  $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef]
# The sign-off times the cells with the platform's copy of their Liberty,
# whose tables differ from the kit's newer copy by tens of ps on a path, so
# the layout reads that copy too.
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set slow_libs [list \
  $platform_lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib]
set macro_master RM_IHPSG13_2P_512x32_c2_bm_bist
set dont_use_cells {
  sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp sg13g2_sighold
  sg13g2_lgcp_1
}
set_thread_count 8

# Floorplan
# Die from the trial synthesis, see the floorplan document
set die_width 3086.25
set die_height 2057.5
set core_margin 2.5
set site CoreSite
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42
set macro_halo 12.0
set delay_channel 140.0
set bank_channel 200.0
set pair_gap 24.0
set delay_column_bottom 400.0
set bank_column_gap 24.0
set readout_strip 170.0
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set pin_corner_length 80.0

# Pins by side
set pins_west {smp_data* smp_slot0 smp_valid core_rst_n half_rst_n quarter_rst_n}
# Lane k of smp_data feeds delay-line SRAM k, so each half of the sample
# word enters by the channel of its pair
set samples_lower {smp_data 0 31 smp_slot0 smp_valid}
set samples_upper {smp_data 32 63}
set pins_reset {core_rst_n half_rst_n quarter_rst_n}
set pins_southwest {core_clk scan_clk}
set pins_south {enc_angle* enc_radius* enc_valid quarter_phase test_mode scan_en scan_in* scan_out*}
set pins_north {axi_* half_phase}
set pins_east {swath_*}

# Routing layers
set min_signal_layer Metal2
set max_signal_layer Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Scan
set scan_chain_count 16
set scan_domains {core_clk half_clk quarter_clk}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_flop_map {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set sync_first_stage {*.stage1_q*}
set scan_band_height 60.0

# Power grid
set rail_layer Metal1
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 2.2
set strap_pitch 50.4
set strap_offset 13.6
set macro_strap_layer Metal5
set macro_strap_width 2.0
set macro_strap_pitch 20.0
set macro_strap_offset 5.0

# Placement
# Cells that the RTL places by hand on clock paths (gates, muxes, delays)
set hand_placed_cells {*.u_cell}
set place_density 0.65
set setup_derate_early 0.95
set setup_derate_late 1.05

# Spare cells
# Groups over the unit regions in proportion to their cell area, at least
# one each. The placement computes the split itself and stops where it
# differs from this one.
set spare_group_count 73
set spare_groups_by_region {
  delay01 2 delay23 2
  lane0 2 lane1 2 lane2 2 lane3 2 lane4 2 lane5 2 lane6 2 lane7 2
  lane8 2 lane9 2 lane10 2 lane11 2 lane12 2 lane13 2 lane14 2 lane15 2
  geometry 4 crossbar 16 bank02 2 bank13 2 bank46 2 bank57 2
  readout 4 registers 4 clock 1
}

# Corners
# The slow corner is read first, so that it stays the session's default.
set corners {slow fast}
set fast_libs [list \
  $platform_lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib]
set typ_libs [list \
  $platform_lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib]
set rc_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
# The kit's rules hold one nominal model. The sign-off reads its extraction
# with the capacitance scaled by these factors, resistance unscaled.
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

# Clock trees
set root_mux u_clock_reset.u_root_mux.u_cell
set divider_cells {
  u_clock_reset.half_q$_DFF_P_ u_clock_reset.quarter_q$_DFF_P_
  u_clock_reset.u_half_delay.u_cell u_clock_reset.u_quarter_delay.u_cell
  u_clock_reset.u_half_mux.u_cell u_clock_reset.u_quarter_mux.u_cell
}
set divider_offset 20.0
set core_root_cell sg13g2_buf_16
# The trees are balanced together, so this delay only sets where the core
# tree starts against the divided ones (floorplan document, Clock trees)
set core_root_delays {sg13g2_dlygate4sd1_1}
set divider_data_cell sg13g2_buf_4
set cts_cluster_size 8
set cts_max_skew 0.3
# Each leaf drives at most eight registers nearby: a buf_4 does, where the
# builder's own choice gave a third of the leaves a buf_8
set cts_leaf_cell sg13g2_buf_4
# Slew that the leaves aim at, slow corner. The builder's own aim from the
# platform's Liberty, 83.6 ps, took 4,815 leaves at the sign-off's
# parasitics, against 3,528 in release 3.1, and 0.38 point of utilization.
set cts_leaf_slew 0.12
# Clock gates that capture a crossing: the launching register's arrival
# stays within this margin of the gate's clock pin (slow corner, estimated
# wires), 0.2 ns inside the clock report's 0.7 ns limit. A tighter margin
# pulls the register so far up its tree that its own clock's skew suffers.
set clock_gate_cell sg13g2_slgcp_1
set bank_read_clock_pin A_CLK
set clock_buffer_pattern sg13g2_buf_*
set crossing_gate_margin 0.5
# The tap buffer that a moved register takes its clock through, beside the
# tree net's driver; it drives the wire to the register
set crossing_tap_cell sg13g2_buf_4
# A moved register that launches at a port may run at most this far ahead
# of its as-built arrival (port budgets allow 0.5 ns from the tree's mean),
# trimmed with one clock buffer at a time while its pairs stay within the
# limit, 0.08 ns inside the clock report's 0.7 ns
set crossing_trim_cell sg13g2_buf_1
# The tree's estimate put close_toggle 0.125 ns nearer its clock's mean
# than the sign-off's extracted clock did (route-7, trial 1), so the guard
# is 0.12 ns below release 3.0's 0.42
set crossing_trim_guard 0.30
set crossing_trim_limit 0.62
set cts_ndr half

# Margins of the repairs
# Each is the residual of the flow's final timing against the sign-off's on
# one layout plus the drift from the repair's own parasitics to the final
# extraction (floorplan document, section Margins). On endpoints within
# 0.5 ns of a setup miss or 0.2 ns of a hold miss the flow read at most 2 ps
# better than the sign-off. The estimates of the tree and of global routing
# read the worst setup 0.08 and 0.13 ns worse than the final extraction, and
# their setup repair and area recovery aim at half of that below zero; the
# ECO keeps the residual on the final extraction.
set setup_margins {tree -0.04 route -0.065 eco 0.01}
set recover_power_percent 100
# Global routing read the worst hold 18 ps better than its extraction, the
# tree's estimate 4 ps.
set hold_margin 0.02
set shift_hold_margin 0.02
# Macro pins that share one tie cell
set tie_group_size 8

# Routing
# The placement's reserve on Metal2 to Metal5 left 1,247 gcell edges over
# capacity at global route, all with free tracks, mostly in the gap between
# the bank columns and at the delay-line macro corners. These smaller cuts
# leave three edges over by one track each.
set route_layer_adjustments {Metal2 0.2 Metal3 0.2 Metal4 0.1 Metal5 0.1}
set antenna_diode sg13g2_antennanp
# The ECO times both corners in one session, which in the functional mode
# read the output ports' hold up to 0.047 ns better than a session of the
# fast corner alone (route-8, trial 3); in shift mode it read worse.
set eco_hold_margins {func 0.05 shift 0.01}
# Slew and capacitance within this share of the limits, in per cent. The
# final extraction gives the sign-off's figures, so this covers only the
# nets that the ECO's own repair changes and times on estimates until they
# are routed and extracted again; it was not measured again.
set limit_margin 12
set antenna_margin 30
set detailed_bottom_layer Metal1

# Finish
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
