# Slack of the final layout in one mode at one corner, on the extracted SPEF
source [file dirname [info script]]/corners.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set ::clock_tree_built 1
load_one_corner final $place_sdc $corner
set_propagated_clock [all_clocks]
read_parasitics $corner $flow_dir/final/parasitics/$corner.spef
write_slack_table $flow_dir/final/timing_${mode}_$corner.rpt \
  "Worst slack by clock in mode $mode at the $corner corner, final layout, extracted wires"
report_check_types -max_slew -max_capacitance -max_fanout -digits 4 > $flow_dir/final/limits_${mode}_$corner.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $flow_dir/final/limits_${mode}_$corner.rpt

# Worst paths of each clock, setup at the slow corner and hold at the fast one
set delay [dict get {slow max fast min typ max} $corner]
set paths_report $flow_dir/final/paths_${mode}_$corner.rpt
file delete $paths_report
foreach clock [lmap object [all_clocks] {get_name $object}] {
  report_checks -path_group $clock -path_delay $delay -corner $corner -format full_clock_expanded \
    -fields {fanout} -digits 3 >> $paths_report
}
