# Placement: global, scan stitch, repair, timing-driven, detailed
source [file dirname [info script]]/common.tcl

load_stage pdn
file mkdir $flow_dir/place

set_signoff_wire_values
set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_timing_derate -early $setup_derate_early
set_timing_derate -late $setup_derate_late

# Hand-placed clock cells
# Timing-driven placement would otherwise drop the bypass delay cells as
# inner buffers.
set_dont_touch [get_cells $hand_placed_cells]

# Synthesis buffers high fanouts before any cell has a place. Placement and
# its repair buffer the nets where their wires need it, with shorter wires.
remove_buffers

# Tie cells of their own at each macro
source [file dirname [info script]]/macro_ties.tcl
tie_macro_pins $tie_group_size

# First placement for the scan order
global_placement -density $place_density
source [file dirname [info script]]/scan_stitch.tcl

# Spare groups and revision pairs, fixed before the timing-driven placement
source [file dirname [info script]]/spare_cells.tcl
place_spare_cells $spare_group_count $spare_groups_by_region $flow_dir/place/spares.rpt

# Timing-driven placement of the stitched netlist
# It can buffer a divider register's output for the phase logic and put the
# bypass mux behind that buffer, a clock path. The tree script splits these
# loads itself.
set divider_nets [get_nets -of_objects [get_pins [lmap name [lrange $divider_cells 0 1] {string cat $name /Q}]]]
set_dont_touch $divider_nets
global_placement -timing_driven -density $place_density
estimate_parasitics -placement

# Port buffers
# Every switching port meets one buffer, not the logic behind it
buffer_ports
repair_limits
detailed_placement

# Legalizing moves cells, and a weak driver can then miss its slew limit
estimate_parasitics -placement
repair_limits
detailed_placement
check_placement

# Reports
estimate_parasitics -placement
set rpt [open $flow_dir/place/timing.rpt w]
puts $rpt "Worst setup slack by clock, slow corner, derate $setup_derate_early / $setup_derate_late, ideal clocks"
puts $rpt ""
puts $rpt [format "%-14s %10s %12s" clock slack_ns failing]
foreach clock [lmap object [all_clocks] {get_name $object}] {
  set paths [find_timing_paths -path_group $clock -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    puts $rpt [format "%-14s %10s" $clock none]
    continue
  }
  set failing [find_timing_paths -path_group $clock -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  puts $rpt [format "%-14s %10.3f %12d" $clock [get_property [lindex $paths 0] slack] [llength $failing]]
}
close $rpt
report_tns >> $flow_dir/place/timing.rpt
report_worst_slack -max >> $flow_dir/place/timing.rpt
report_checks -path_delay max -group_path_count 2 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 >> $flow_dir/place/timing.rpt
report_design_area >> $flow_dir/place/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/place/limits.rpt

save_stage place
write_def $flow_dir/place/$top.def
