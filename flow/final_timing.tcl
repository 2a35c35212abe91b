# Slack of the final layout in one mode, on extracted wires
source [file dirname [info script]]/corners.tcl

set ::clock_tree_built 1
load_corner_stage final $place_sdc
set_propagated_clock [all_clocks]
extract_for_timing $rc_rules
write_slack_table $flow_dir/final/timing_$::env(MODE).rpt \
  "Worst slack by clock and corner in mode $::env(MODE), final layout, extracted wires"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/final/limits_$::env(MODE).rpt

# Worst paths of each clock, setup at the slow corner and hold at the fast one
set paths_report $flow_dir/final/paths_$::env(MODE).rpt
file delete $paths_report
foreach clock [lmap object [all_clocks] {get_name $object}] {
  report_checks -path_group $clock -path_delay max -corner slow -format full_clock_expanded \
    -fields {fanout} -digits 3 >> $paths_report
  report_checks -path_group $clock -path_delay min -corner fast -format full_clock_expanded \
    -fields {fanout} -digits 3 >> $paths_report
}
