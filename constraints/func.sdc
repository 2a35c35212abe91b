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

# Reset clears
# Each synchronized reset asserts at a core edge, so paths through a
# register's asynchronous clear to its output are timed like data paths.
# Synthesis reads these constraints before any register has its cell, when
# the reset nets below cannot be traced, so the clear arcs are switched on
# for a mapped netlist only.
set mapped [llength [get_cells -quiet -filter "ref_name =~ sg13g2_*df*" u_clock_reset.u_core_sync.stage2_q*]]
set sta_preset_clear_arcs_enabled [expr {$mapped > 0}]

# Nets of a signal behind its buffers and inverters
proc buffered_nets {nets} {
  set found [dict create]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      dict set found [get_full_name $net] 1
    }
    foreach load [get_pins -quiet -of_objects $nets -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} [get_property $cell ref_name]]} {
        lappend next {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
    set nets $next
  }
  return $found
}
set test_nets [buffered_nets [get_nets test_mode]]

# Loads of a reset net behind its buffers, inverters and test-mode gate
proc reset_loads {pins} {
  global test_nets
  set loads {}
  set nets [get_nets -of_objects $pins]
  while {[llength $nets]} {
    set next {}
    foreach load [get_pins -of_objects $nets -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set through [regexp {^sg13g2_(buf|inv|dlygate)} [get_property $cell ref_name]]
      if {!$through} {
        set others [get_pins -of_objects $cell -filter "direction == input && name != [get_property $load lib_pin_name]"]
        set through [llength $others]
        foreach other $others {
          set net [get_nets -quiet -of_objects $other]
          if {$net in {"" NULL} || ![dict exists $test_nets [get_full_name $net]]} {
            set through 0
          }
        }
      }
      if {$through} {
        lappend next {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        lappend loads $load
      }
    }
    set nets $next
  }
  return $loads
}

# Registers held by their own reset
# A register that a reset clears keeps its reset value, whatever its data
# input carries, for as long as that reset is asserted. A reset port lasts at
# least 16 core cycles (interface document, section Resets), and the
# synchronizer may take one off. A path through a clear into a register or
# clock gate of the same reset therefore gets 8 core cycles, which covers a
# quarter cycle of logic behind the reset net and leaves half the reset in
# hand; it is timed, not cut. A clock gate counts when every register behind
# it is held.
set clock_gates [get_cells -filter "ref_name == sg13g2_slgcp_1" *]
foreach domain {core half quarter} {
  set source [get_cells -filter "ref_name =~ sg13g2_*df*" u_clock_reset.u_${domain}_sync.stage2_q*]
  set clears {}
  foreach load [reset_loads [get_pins -of_objects $source -filter "direction == output"]] {
    if {[get_property $load lib_pin_name] eq "RESET_B"} {
      lappend clears $load
    }
  }
  set held_cells [get_cells -of_objects $clears]
  set held_names [dict create]
  foreach cell $held_cells {
    dict set held_names [get_full_name $cell] 1
  }
  set held [get_pins -of_objects $held_cells -filter "lib_pin_name == D || lib_pin_name == SCD"]
  foreach gate $clock_gates {
    set sinks [get_cells -of_objects [reset_loads [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]]]
    set all_held [llength $sinks]
    foreach sink $sinks {
      if {![dict exists $held_names [get_full_name $sink]]} {
        set all_held 0
        break
      }
    }
    if {$all_held} {
      lappend held [get_pins -of_objects $gate -filter "lib_pin_name == GATE"]
    }
  }
  set_multicycle_path 8 -setup -start -from $source -through $clears -to $held
  set_multicycle_path 7 -hold -start -from $source -through $clears -to $held
  set reset_source($domain) $source
  set reset_clears($domain) $clears
}

# Scan ports
# The chains are idle in functional mode, so no register takes these
# ports. The delays only keep every port constrained.
set chain_in [get_ports {scan_in[*]}]
set chain_out [get_ports {scan_out[*]}]
set_input_delay {*}[at_mean_arrival core_clk] -max 4.0 $chain_in
set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 $chain_in
set_output_delay {*}[at_mean_arrival core_clk] -max 4.0 $chain_out
set_output_delay {*}[at_mean_arrival core_clk] -min 0.0 $chain_out

# Captures that a reset masks
# While the half reset is asserted the lanes and the rotation fix-up take
# the results of the spot registers' reset values, so what the rotation
# product and fix-up registers capture through a clearing register is never
# used. Only the capture at the first core edge after the clear is let go:
# these paths get 2 core cycles. make reset-garbage runs the bench with
# unknown values there at that edge.
set masked [get_pins -of_objects [get_cells -regexp {g_lane\[[0-9]+\]\.u_lane\.(u_product|v_product|common_product)_q.*|u_rotation_fixup\.fix_(product|u|v).*}] -filter "lib_pin_name == D || lib_pin_name == SCD"]
set_multicycle_path 2 -setup -start -from $reset_source(half) -through $reset_clears(half) -to $masked
set_multicycle_path 1 -hold -start -from $reset_source(half) -through $reset_clears(half) -to $masked

# Under a half reset a lane's gained register takes the sample itself, and
# it loads only at the end of slot 3, where the multiplier takes dark and
# gain, so the clears of the spot offset and gain registers reach it only
# through unselected inputs. These paths get 2 core cycles too.
set spot_clears [get_pins -of_objects [get_cells -regexp {u_axi_regs\.g_spot\[[0-9]+\]\.(offset_u|offset_v|gain)_q.*}] -filter "lib_pin_name == RESET_B"]
set gained [get_pins -of_objects [get_cells -regexp {g_lane\[[0-9]+\]\.u_lane\.gained_core_q.*}] -filter "lib_pin_name == D || lib_pin_name == SCD"]
set_multicycle_path 2 -setup -start -from $reset_source(half) -through $spot_clears -to $gained
set_multicycle_path 1 -hold -start -from $reset_source(half) -through $spot_clears -to $gained

# After a core reset the banks are cleared before any read, and no
# delay-line word written before it gives a valid sample, so the memories'
# inputs behind a clear get 2 core cycles as well.
set memory_inputs {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist" *] -filter "direction == input"] {
  if {[regexp {^[AB]_(ADDR|DIN|BM|MEN|REN|WEN)} [get_property $pin lib_pin_name]]} {
    lappend memory_inputs $pin
  }
}
set_multicycle_path 2 -setup -start -from $reset_source(core) -through $reset_clears(core) -to $memory_inputs
set_multicycle_path 1 -hold -start -from $reset_source(core) -through $reset_clears(core) -to $memory_inputs

# Outputs behind a reset clear
# The AXI master is held in reset with the half domain, so it samples no
# output at the first half edge after the clear, and nothing samples the
# scan outputs in functional mode. A path through a clear to these ports
# gets 2 core cycles.
set_multicycle_path 2 -setup -start -from $reset_source(half) -through $reset_clears(half) -to $axi_out
set_multicycle_path 1 -hold -start -from $reset_source(half) -through $reset_clears(half) -to $axi_out
foreach domain {core half quarter} {
  set_multicycle_path 2 -setup -start -from $reset_source($domain) -through $reset_clears($domain) -to $chain_out
  set_multicycle_path 1 -hold -start -from $reset_source($domain) -through $reset_clears($domain) -to $chain_out
}
