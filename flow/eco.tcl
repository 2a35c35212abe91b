# Timing and routing ECO of one mode on the routed design, a plain copy when nothing fails
source [file dirname [info script]]/corners.tcl

set mode $::env(MODE)
set margin [dict get $eco_hold_margins $mode]
set ::clock_tree_built 1
load_corner_stage $::env(ECO_INPUT) $place_sdc
set_propagated_clock [all_clocks]
file mkdir $flow_dir/eco
set block [ord::get_db_block]
set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc worst_slacks {} {
  global corners
  set worst {}
  foreach delay {max min} {
    set slack 1e9
    foreach corner $corners {
      foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
        set slack [expr {min($slack, [get_property $path slack])}]
      }
    }
    lappend worst $slack
  }
  return $worst
}

proc net_shapes {} {
  global block
  set shapes {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

# Slew and capacitance within the margin of the library's limits, and fanout
# over its limit
proc limit_violations {margin} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_count 1000 -digits 4}
  set count 0
  foreach line [split $text "\n"] {
    if {[regexp {^\S+\s+([0-9.]+)\s+([0-9.]+)\s+[-0-9.]+} $line -> limit value]
        && $value > $limit * (1.0 - $margin / 100.0)} {
      incr count
    }
  }
  with_output_to_variable text {report_check_types -max_fanout -violators}
  return [expr {$count + [regexp -all {\(VIOLATED\)} $text]}]
}

extract_corners $flow_dir/eco/parasitics_$mode
lassign [worst_slacks] setup_before hold_before
set markers [router_markers $flow_dir/eco/drc_before_$mode.rpt]
set antennas [check_antennas]
set limits [limit_violations $limit_margin]

set log [open $flow_dir/eco/eco_$mode.rpt w]
puts $log [format "before: setup %.3f ns (margin %.2f), hold %.3f ns (margin %.2f), router markers %d, antenna violations %d, limit violations %d" \
  $setup_before [dict get $setup_margins eco] $hold_before $margin $markers $antennas $limits]

if {$setup_before >= [dict get $setup_margins eco] && $hold_before >= $margin && $markers == 0 && $antennas == 0 && $limits == 0} {
  puts $log "nothing to mend, the routed design passes unchanged"
} else {
  # Timing repair on extracted wires
  # Wires of every net whose pins changed or moved are destroyed, so that
  # detailed routing lays them again.
  set before [net_shapes]
  global_route -start_incremental
  if {$setup_before < [dict get $setup_margins eco]} {
    repair_timing -setup -skip_pin_swap -setup_margin [dict get $setup_margins eco]
  }
  if {$hold_before < $margin} {
    repair_timing -hold -hold_margin $margin
  }
  # Detours of the detailed router can leave a long net near the slew or
  # capacitance limit that the global routes kept, and hold cells can load
  # a net up to it again
  repair_design -slew_margin $limit_margin -cap_margin $limit_margin
  detailed_placement
  set touched 0
  dict for {name pins} [net_shapes] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr touched
    }
  }
  global_route -end_incremental
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  detailed_route -bottom_routing_layer $detailed_bottom_layer -top_routing_layer $max_signal_layer -verbose 1

  extract_corners $flow_dir/eco/parasitics_$mode
  lassign [worst_slacks] setup_after hold_after
  set markers [router_markers $flow_dir/eco/drc_$mode.rpt]
  set antennas [check_antennas]
  set limits [limit_violations $limit_margin]
  puts $log "nets rerouted: $touched"
  puts $log [format "after: setup %.3f ns, hold %.3f ns, router markers %d, antenna violations %d, limit violations %d" \
    $setup_after $hold_after $markers $antennas $limits]
}
close $log

write_slack_table $flow_dir/eco/timing_$mode.rpt "Worst slack by clock and corner in mode $mode, extracted wires"

# Hold into the macros
set macro_inputs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_inputs {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
  }
}
set rpt [open $flow_dir/eco/timing_$mode.rpt a]
foreach corner $corners {
  set paths [find_timing_paths -to $macro_inputs -path_delay min -scenes $corner -group_path_count 1 -sort_by_slack]
  if {[llength $paths]} {
    puts $rpt [format "worst hold into the macros, %s: %.3f ns at %s" $corner \
      [get_property [lindex $paths 0] slack] [get_full_name [get_property [lindex $paths 0] endpoint]]]
  }
}
close $rpt

report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/eco/limits_$mode.rpt
save_stage eco
