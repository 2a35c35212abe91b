# Stage loading with the slow and the fast corner
source [file dirname [info script]]/common.tcl
source $::env(LAYOUT_HOOKS)

proc read_corner_views {} {
  global tech_lef cell_lefs slow_libs fast_libs corners
  define_corners {*}$corners
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach lib $slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $fast_libs {
    read_liberty -corner fast $lib
  }
}

proc load_corner_stage {stage sdc} {
  global flow_dir dont_use_cells corners
  read_corner_views
  read_db $flow_dir/$stage/$stage.odb
  read_sdc $sdc
  set_dont_use $dont_use_cells
  set_signoff_wire_values $corners
}

# A stage with one corner loaded, for figures and reports
# With both corners loaded a generated clock takes the slow corner's
# latency up to its divider at the fast corner too.
proc load_one_corner {stage sdc corner} {
  global tech_lef cell_lefs flow_dir dont_use_cells corners
  set corners [list $corner]
  define_corners $corner
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach lib [set ::${corner}_libs] {
    read_liberty -corner $corner $lib
  }
  read_db $flow_dir/$stage/$stage.odb
  read_sdc $sdc
  set_dont_use $dont_use_cells
  set_signoff_wire_values $corners
}

# Worst setup and hold slack of each clock at each corner
proc write_slack_table {file title} {
  global corners
  set rpt [open $file w]
  puts $rpt $title
  puts $rpt ""
  puts $rpt [format "%-14s %-6s %10s %10s %12s %12s" clock corner setup_ns hold_ns setup_tns_ns hold_tns_ns]
  foreach clock [lmap object [all_clocks] {get_name $object}] {
    foreach corner $corners {
      set row [list $clock $corner]
      set totals {}
      foreach delay {max min} {
        set paths [find_timing_paths -path_group $clock -path_delay $delay -scenes $corner -group_path_count 1]
        lappend row [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
        set total 0.0
        foreach path [find_timing_paths -path_group $clock -path_delay $delay -scenes $corner \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
          set total [expr {$total + [get_property $path slack]}]
        }
        lappend totals [format %.3f $total]
      }
      puts $rpt [format "%-14s %-6s %10s %10s %12s %12s" {*}$row {*}$totals]
    }
  }

  # Every path group, resets and exceptions among them
  foreach corner $corners {
    set row [list all $corner]
    foreach delay {max min} {
      set slack none
      foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
        set value [get_property $path slack]
        if {$slack eq "none" || $value < $slack} {
          set slack $value
        }
      }
      lappend row [expr {$slack eq "none" ? $slack : [format %.3f $slack]}]
    }
    puts $rpt [format "%-14s %-6s %10s %10s" {*}$row]
  }
  close $rpt
}

# Markers of the router's own check, written to a file and counted
proc router_markers {file} {
  global detailed_bottom_layer max_signal_layer
  file delete $file
  check_routing $file $detailed_bottom_layer $max_signal_layer
  set count 0
  if {[file exists $file]} {
    set report [open $file r]
    foreach line [split [read $report] "\n"] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr count
      }
    }
    close $report
  }
  return $count
}
