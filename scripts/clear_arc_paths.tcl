# Paths through the registers' asynchronous clear and set arcs, one mode at one corner
source [file dirname [info script]]/../flow/corners.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set report_file $::env(REPORT)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set ::clock_tree_built 1
load_one_corner $stage $place_sdc $corner
set_propagated_clock [all_clocks]
read_parasitics $corner $::env(SPEF)

# The timer follows a clear arc only where the constraints enable it
if {!$::sta_preset_clear_arcs_enabled} {
  puts "clear_arc_paths: $::env(SDC) leaves the clear and set arcs untimed"
  exit 1
}
set clear_pins [all_registers -async_pins]
if {[llength $clear_pins] == 0} {
  puts "clear_arc_paths: no register has an asynchronous clear or set pin"
  exit 1
}

# Paths that leave through a register's output, not those that end at the pin
proc clear_arc_ends {delay} {
  global clear_pins corner
  set ends {}
  foreach path [find_timing_paths -through $clear_pins -path_delay $delay -scenes $corner \
      -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
    if {[regexp {/(RESET_B|SET_B)$} [get_full_name [get_property $path endpoint]]]} {
      continue
    }
    lappend ends $path
  }
  return $ends
}

# Misses that signoff/pending lists
set listed {}
if {[file exists $::env(PENDING)]} {
  set pending [open $::env(PENDING) r]
  foreach line [split [read $pending] "\n"] {
    if {[string trim $line] ne "" && ![string match "#*" [string trim $line]]} {
      lappend listed [lindex [string trim $line] 0]
    }
  }
  close $pending
}

set report [open $report_file w]
puts $report "Paths through asynchronous clear and set arcs, mode $mode, $corner corner, final layout, extracted wires"
puts $report ""
puts $report [format "%-6s %-6s %-6s %10s %10s %10s" mode corner check endpoints failing worst_ns]
set shown {}
set misses {}
foreach delay {max min} {
  set check [dict get {max setup min hold} $delay]
  set ends [clear_arc_ends $delay]
  set failing 0
  foreach path $ends {
    if {[get_property $path slack] < 0} {
      incr failing
    }
  }
  set worst [expr {[llength $ends] ? [format %.3f [get_property [lindex $ends 0] slack]] : "none"}]
  puts $report [format "%-6s %-6s %-6s %10d %10d %10s" $mode $corner $check [llength $ends] $failing $worst]
  lappend shown $delay [lrange $ends 0 4]
  if {$failing > 0} {
    lappend misses "clear_arc_${check}_${mode}_$corner"
  }
  if {[llength $ends] == 0 && $::env(EXPECT_PATHS)} {
    lappend misses "clear_arc_none_${mode}_$corner"
  }
}
close $report

# The five worst of each check, in full
foreach {delay paths} $shown {
  foreach path $paths {
    report_checks -through $clear_pins -to [get_property $path endpoint] -path_delay $delay -scenes $corner -format full_clock_expanded \
      -fields {fanout} -digits 3 >> $report_file
  }
}

# Verdict
set unlisted {}
foreach miss $misses {
  puts "miss $miss: [expr {$miss in $listed ? {listed in pending} : {NOT listed in pending}}]"
  if {$miss ni $listed} {
    lappend unlisted $miss
  }
}
if {[llength $unlisted]} {
  puts "clear_arc_paths $mode $corner: FAIL"
  exit 1
}
puts "clear_arc_paths $mode $corner: pass"
