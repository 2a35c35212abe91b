# Global route trial of the placed design: overflow and congestion
source [file dirname [info script]]/common.tcl

load_stage place
file mkdir $flow_dir/route_trial

set_signoff_wire_values
set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -allow_congestion -verbose \
  -congestion_report_file [file normalize $flow_dir/route_trial/congestion.rpt]

set_timing_derate -early $setup_derate_early
set_timing_derate -late $setup_derate_late
estimate_parasitics -global_routing
report_worst_slack -max > $flow_dir/route_trial/timing.rpt
report_tns >> $flow_dir/route_trial/timing.rpt
