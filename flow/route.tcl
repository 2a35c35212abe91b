# Global route, repair, antennas, detailed route
source [file dirname [info script]]/corners.tcl

set ::clock_tree_built 1
load_corner_stage cts $place_sdc
set_propagated_clock [all_clocks]
file mkdir $flow_dir/route

set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Global route
# Each entry of the congestion report is one gcell edge over its capacity,
# and every global route of the session writes the report again.
set congestion_report [file normalize $flow_dir/route/congestion.rpt]
proc overflow_edges {saved} {
  global congestion_report
  set count 0
  file delete $saved
  if {[file exists $congestion_report]} {
    file rename $congestion_report $saved
    set report [open $saved r]
    foreach line [split [read $report] "\n"] {
      if {[string match "violation type:*" $line]} {
        incr count
      }
    }
    close $report
  }
  return $count
}

file delete $congestion_report
global_route -congestion_report_file $congestion_report
set overflow [overflow_edges $flow_dir/route/congestion_global.rpt]
estimate_parasitics -global_routing
write_slack_table $flow_dir/route/global_timing.rpt "Worst slack by clock and corner, global routes, before repair"

# Repair on global routes
global_route -start_incremental
repair_limits
repair_timing -setup -setup_margin [dict get $setup_margins route]
repair_timing -recover_power $recover_power_percent -setup_margin [dict get $setup_margins route]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
set overflow_repaired [overflow_edges $flow_dir/route/congestion_repaired.rpt]
estimate_parasitics -global_routing
write_slack_table $flow_dir/route/repaired_timing.rpt "Worst slack by clock and corner, global routes, after repair"

# Antennas
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement

# Detailed route
detailed_route -bottom_routing_layer $detailed_bottom_layer -top_routing_layer $max_signal_layer \
  -output_drc [file normalize $flow_dir/route/drc.rpt] -verbose 1

save_stage route

# Checks
set antennas [check_antennas -report_file [file normalize $flow_dir/route/antenna.rpt]]
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
set markers [router_markers $flow_dir/route/drc.rpt]
set checks [open $flow_dir/route/checks.rpt w]
puts $checks "congestion report entries at global route: $overflow, after repair: $overflow_repaired"
puts $checks "router markers: $markers"
puts $checks "unrouted nets: $unrouted"
puts $checks "antenna violations: $antennas"
close $checks

# Timing on extracted wires
extract_corners $flow_dir/route/parasitics
write_slack_table $flow_dir/route/timing.rpt "Worst slack by clock and corner, extracted wires"
report_tns >> $flow_dir/route/timing.rpt
report_worst_slack -max >> $flow_dir/route/timing.rpt
report_worst_slack -min >> $flow_dir/route/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/route/limits.rpt
