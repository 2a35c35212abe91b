# Worst slack through the output of each listed gate, one corner a session,
# at the final extraction: setup at the slow corner, hold at the fast one

source [file dirname [info script]]/../flow/corners.tcl

set corner $::env(CORNER)
set ::clock_tree_built 1
load_one_corner final $place_sdc $corner
set_propagated_clock [all_clocks]
read_parasitics $corner $flow_dir/final/parasitics/$corner.spef
set block [ord::get_db_block]
set delay [dict get {slow max fast min} $corner]

set gates [open $::env(GATES) r]
set report [open $::env(REPORT) w]
while {[gets $gates name] >= 0} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the layout"
  }
  set pin ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin $name/[[$iterm getMTerm] getName]
    }
  }
  set paths [find_timing_paths -through [get_pins $pin] -path_delay $delay -group_path_count 1]
  if {[llength $paths] == 0} {
    puts $report "$name none - -"
    continue
  }
  set path [lindex $paths 0]
  puts $report [format "%s %.4f %s %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
close $gates
