# Nzara-DIL, functional mode
source /opt/signoff/sdc.tcl

# Mode
# Test logic is held off in functional use
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Core clock
create_clock -name core_clk -period 8.0 [get_ports core_clk]

# Divided clocks
# Defined on the bypass mux outputs, after the divider registers, so that the
# divider's clock-to-output counts in their insertion delay
create_generated_clock -name half_clk -source [get_ports core_clk] -master_clock core_clk -divide_by 2 [get_pins u_clock_reset.u_half_mux.u_cell/X]
create_generated_clock -name quarter_clk -source [get_ports core_clk] -master_clock core_clk -divide_by 4 [get_pins u_clock_reset.u_quarter_mux.u_cell/X]

# Margins
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Samples, core clock, west
set samples [get_ports {smp_data[*] smp_slot0 smp_valid}]
set_input_delay {*}[at_mean_arrival core_clk] -max 3.6 $samples
set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 $samples

# Swath stream, core clock, east
set swath_in [get_ports swath_ready]
set swath_out [get_ports {swath_data[*] swath_valid swath_last swath_window_end}]
set_input_delay {*}[at_mean_arrival core_clk] -max 4.0 $swath_in
set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 $swath_in
set_output_delay {*}[at_mean_arrival core_clk] -max 4.0 $swath_out
set_output_delay {*}[at_mean_arrival core_clk] -min 0.0 $swath_out

# Phase outputs, core clock
set phases [get_ports {half_phase quarter_phase}]
set_output_delay {*}[at_mean_arrival core_clk] -max 4.0 $phases
set_output_delay {*}[at_mean_arrival core_clk] -min 0.0 $phases

# AXI4-Lite, half clock, north
set axi_in [get_ports {axi_awaddr[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid axi_bready axi_araddr[*] axi_arvalid axi_rready}]
set axi_out [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready axi_rdata[*] axi_rresp[*] axi_rvalid}]
set_input_delay {*}[at_mean_arrival half_clk] -max 8.0 $axi_in
set_input_delay {*}[at_mean_arrival half_clk] -min 0.0 $axi_in
set_output_delay {*}[at_mean_arrival half_clk] -max 8.0 $axi_out
set_output_delay {*}[at_mean_arrival half_clk] -min 0.0 $axi_out

# Encoder, quarter clock, south
set encoder [get_ports {enc_angle[*] enc_radius[*] enc_valid}]
set_input_delay {*}[at_mean_arrival quarter_clk] -max 12.8 $encoder
set_input_delay {*}[at_mean_arrival quarter_clk] -min 0.0 $encoder

# Resets
# The reset ports are asynchronous and enter two-register synchronizers, so
# they keep a bound for setup and need no hold check
set resets [get_ports {core_rst_n half_rst_n quarter_rst_n}]
set_max_delay 8.0 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Scan ports
# The chains are idle in functional mode, so no register takes these
# ports. The delays only keep every port constrained.
set chain_in [get_ports {scan_in[*]}]
set chain_out [get_ports {scan_out[*]}]
set_input_delay {*}[at_mean_arrival core_clk] -max 4.0 $chain_in
set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 $chain_in
set_output_delay {*}[at_mean_arrival core_clk] -max 4.0 $chain_out
set_output_delay {*}[at_mean_arrival core_clk] -min 0.0 $chain_out
