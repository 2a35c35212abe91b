# Nzara-DIL, scan shift mode
source /opt/signoff/sdc.tcl

# Mode
# Test mode selects scan_clk at the root and bypasses both dividers
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Scan clock
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

# Margins
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Reset clears
# Test mode holds every reset inactive, so no clear switches here. The
# clear arcs are timed as in the functional mode.
set sta_preset_clear_arcs_enabled 1

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Scan chains, south
set chain_in [get_ports {scan_in[*]}]
set chain_out [get_ports {scan_out[*]}]
set_input_delay {*}[at_mean_arrival scan_clk] -max 10.0 $chain_in
set_input_delay {*}[at_mean_arrival scan_clk] -min 0.0 $chain_in
set_output_delay {*}[at_mean_arrival scan_clk] -max 10.0 $chain_out
set_output_delay {*}[at_mean_arrival scan_clk] -min 0.0 $chain_out

# Functional ports
# While shifting every register takes its scan input, so these ports reach
# no capture. They get the scan ports' budget to stay constrained.
set functional_in [get_ports {core_rst_n half_rst_n quarter_rst_n smp_* enc_* axi_awaddr[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid axi_bready axi_araddr[*] axi_arvalid axi_rready swath_ready}]
set functional_out [get_ports {half_phase quarter_phase axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready axi_rdata[*] axi_rresp[*] axi_rvalid swath_data[*] swath_valid swath_last swath_window_end}]
set_input_delay {*}[at_mean_arrival scan_clk] -max 10.0 $functional_in
set_input_delay {*}[at_mean_arrival scan_clk] -min 0.0 $functional_in
set_output_delay {*}[at_mean_arrival scan_clk] -max 10.0 $functional_out
set_output_delay {*}[at_mean_arrival scan_clk] -min 0.0 $functional_out
