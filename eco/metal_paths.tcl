# Worst setup or hold slack through each change's pin, one layout, mode and
# corner a session, at the layout's own extraction

source [file dirname [info script]]/../flow/corners.tcl
source $::env(METAL_PLAN)

set mode $::env(MODE)
set corner $::env(CORNER)
set ::clock_tree_built 1
set corners [list $corner]
define_corners $corner
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib [set ${corner}_libs] {
  read_liberty -corner $corner $lib
}
read_db $::env(DB)
read_sdc $place_sdc
set_propagated_clock [all_clocks]
read_parasitics $corner $::env(SPEF)

set delay [dict get {slow max fast min} $corner]
set column [expr {$::env(LAYOUT_NAME) eq "release" ? 0 : 1}]
set report [open $::env(REPORT) w]

proc worst_path {kind name objects} {
  global report mode corner delay
  set paths [find_timing_paths -through $objects -path_delay $delay -group_path_count 1]
  if {[llength $paths] == 0} {
    puts $report [format "%s %s %s %s %s none - -" $kind $name $mode $corner $delay]
    return
  }
  set path [lindex $paths 0]
  puts $report [format "%s %s %s %s %s %.4f %s %s" $kind $name $mode $corner $delay [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Through each rebuilt gate's output
foreach change $metal_changes {
  lassign $change name kind through
  if {$through ne ""} {
    worst_path change $name [get_pins [lindex $through $column]]
  }
}

# Through each net whose wiring changes, in both layouts
set names [open $::env(ROUTED_NETS) r]
foreach net_name [split [string trim [read $names]] "\n"] {
  set net [get_nets -quiet $net_name]
  if {$net eq ""} {
    puts $report [format "net %s %s %s %s missing - -" $net_name $mode $corner $delay]
  } else {
    worst_path net $net_name $net
  }
}
close $names
close $report
