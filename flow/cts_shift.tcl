# Hold repair of the scan shift mode on the clock trees
# The scan inputs have hold checks only while scan_en is high, so the
# functional mode's repair leaves the chains to this session.
source [file dirname [info script]]/corners.tcl

set ::clock_tree_built 1
load_corner_stage cts $place_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

estimate_parasitics -placement
repair_timing -hold -hold_margin $shift_hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
write_slack_table $flow_dir/cts/shift_timing.rpt "Worst slack by clock and corner in shift mode, estimated wires, propagated clocks"

save_stage cts
