# Worst paths by interface and by cause, final layout, extracted wires, one corner a run
source [file dirname [info script]]/corners.tcl

set corner $::env(CORNER)
set ::clock_tree_built 1
load_one_corner final $place_sdc $corner
set_propagated_clock [all_clocks]
read_parasitics $corner $flow_dir/final/parasitics/$corner.spef

proc macro_pins {pattern direction} {
  return [get_pins -of_objects [get_cells $pattern] -filter "direction == $direction"]
}

# Name, setup or hold, from, to
set groups [list \
  "samples in" max [get_ports {smp_*}] {} \
  "encoder in" max [get_ports {enc_*}] {} \
  "AXI in" max [get_ports {axi_*} -filter "direction == input"] {} \
  "AXI out" max {} [get_ports {axi_*} -filter "direction == output"] \
  "swath in" max [get_ports {swath_ready}] {} \
  "swath out" max {} [get_ports {swath_*} -filter "direction == output"] \
  "phase out" max {} [get_ports {half_phase quarter_phase}] \
  "AXI in to register file clock gates" max [get_ports {axi_*} -filter "direction == input"] \
    [get_pins -hierarchical {u_axi_regs.*gate*/GATE u_axi_regs.*gate*.u_cell/GATE}] \
  "bank read data to merge engine" max [macro_pins {g_bank*.u_bank_ram.u_macro} output] \
    [get_cells {g_bank*.u_merge_engine.*}] \
  "geometry to lane" max [get_cells {u_geometry.*}] [get_cells {g_lane*}] \
  "rotation fix-up to lane" max [get_cells {u_rotation_fixup.*}] [get_cells {g_lane*}] \
  "samples in" min [get_ports {smp_*}] {} \
  "encoder in" min [get_ports {enc_*}] {} \
  "AXI in" min [get_ports {axi_*} -filter "direction == input"] {} \
  "swath out" min {} [get_ports {swath_*} -filter "direction == output"] \
  "into delay-line SRAMs" min {} [macro_pins {g_delay*.u_delay_ram.u_macro} input] \
  "into bank SRAMs" min {} [macro_pins {g_bank*.u_bank_ram.u_macro} input]]

set report [open $::env(REPORT) w]
puts $report [format "%-38s %-5s %-5s %9s  %s" group check corner slack_ns "start -> end"]
foreach {name delay from to} $groups {
  if {$delay ne [dict get {slow max fast min} $corner]} {
    continue
  }
  set arguments [list -path_delay $delay -scenes $corner -group_path_count 1]
  if {[llength $from]} {
    lappend arguments -from $from
  }
  if {[llength $to]} {
    lappend arguments -to $to
  }
  set paths [find_timing_paths {*}$arguments]
  if {[llength $paths] == 0} {
    error "no path for group $name"
  }
  set path [lindex $paths 0]
  puts $report [format "%-38s %-5s %-5s %9.3f  %s -> %s" $name [expr {$delay eq "max" ? "setup" : "hold"}] \
    $corner [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
close $report
puts [exec cat $::env(REPORT)]
