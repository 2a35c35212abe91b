# Bank map ECO on release 2.0's routed database: M234 to M274
source [file dirname [info script]]/../flow/corners.tcl

set eco_dir $::env(ECO_DIR)
set ::clock_tree_built 1
read_corner_views
read_db $::env(START_DB)
read_sdc $place_sdc
set_dont_use $dont_use_cells
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_propagated_clock [all_clocks]
source $::env(CUTS)
file mkdir $eco_dir/final

set db [ord::get_db]
set block [ord::get_db_block]
set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set log [open $eco_dir/final/eco.rpt w]

# Escaped identifiers keep their brackets escaped in the database
proc find_object {kind name} {
  global block
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  error "no $kind $name in the database"
}

proc worst_slack {delay corner} {
  set slack 1e9
  foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  return $slack
}

# Setup and hold through the changed bank selects, at both corners; the
# worst of them is returned
proc touched_slacks {label} {
  global log corners new_outputs
  set worst 1e9
  foreach corner $corners {
    foreach delay {max min} {
      set slack 1e9
      foreach pin $new_outputs {
        foreach path [find_timing_paths -through [get_pins $pin] -path_delay $delay -scenes $corner -group_path_count 1] {
          set slack [expr {min($slack, [get_property $path slack])}]
        }
      }
      puts $log [format "%s: %s %s through the new cells %.3f ns, whole design %.3f ns" \
        $label $corner [expr {$delay eq "max" ? "setup" : "hold"}] $slack [worst_slack $delay $corner]]
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

extract_for_timing $rc_rules
foreach corner $corners {
  puts $log [format "start: %s setup %.3f ns, hold %.3f ns" $corner [worst_slack max $corner] [worst_slack min $corner]]
}

# Fill cells by row, for the new cells' sites
set fill_by_row [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend fill_by_row $y [list $x [[$inst getMaster] getWidth] $inst]
  }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict set rows $y $row
}

# The free site nearest (x, y) that is WIDTH wide, within 40 rows
proc nearest_free_site {x y width} {
  global fill_by_row rows site_width row_height
  set best {}
  set best_cost 1e18
  dict for {row_y row} $rows {
    if {abs($row_y - $y) > 40 * $row_height || ![dict exists $fill_by_row $row_y]} {
      continue
    }
    set fills [lsort -integer -index 0 [dict get $fill_by_row $row_y]]
    set run_start -1
    set run_end -1
    set run {}
    foreach fill [concat $fills [list {-1 0 NULL}]] {
      lassign $fill fill_x fill_width inst
      if {$fill_x == $run_end && $inst ne "NULL"} {
        set run_end [expr {$fill_x + $fill_width}]
        lappend run $fill
        continue
      }
      if {$run_end - $run_start >= $width} {
        set site_x [expr {$x - $width / 2}]
        set site_x [expr {max($run_start, min($site_x, $run_end - $width))}]
        set site_x [expr {$run_start + (($site_x - $run_start) / $site_width) * $site_width}]
        set cost [expr {abs($site_x + $width / 2 - $x) + abs($row_y - $y)}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $site_x $row_y $row $run]
        }
      }
      set run_start $fill_x
      set run_end [expr {$fill_x + $fill_width}]
      set run [list $fill]
    }
  }
  if {$best eq {}} {
    error "no free site of width $width near ($x, $y)"
  }
  return $best
}

global_route -start_incremental

# Netlist change: y2 into one input of the XOR that forms bank bit 1
set touched {}
set new_outputs {}
set fill_removed 0
foreach edit $bank_map_edits {
  lassign $edit name inst_name pin net_name sources
  set root [find_object Inst $inst_name]
  set iterm [$root findITerm $pin]
  set old_net [$iterm getNet]
  if {$old_net ne [find_object Net $net_name]} {
    error "$name: $inst_name/$pin is not on $net_name"
  }
  lassign [$root getLocation] root_x root_y

  # The net that carries y2 with a pin nearest the XOR
  set best_distance 1e18
  foreach source $sources {
    lassign $source source_name polarity
    set net [find_object Net $source_name]
    foreach net_iterm [$net getITerms] {
      lassign [[$net_iterm getInst] getLocation] pin_x pin_y
      set distance [expr {abs($pin_x - $root_x) + abs($pin_y - $root_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set source_net $net
        set source_polarity $polarity
      }
    }
  }
  set master [$db findMaster [expr {$source_polarity ? "sg13g2_xor2_1" : "sg13g2_xnor2_1"}]]
  set cell [odb::dbInst_create $block $master eco_bank_map_$name]
  set net [odb::dbNet_create $block eco_bank_map_${name}_out]
  $iterm disconnect
  $iterm connect $net
  [$cell findITerm A] connect $old_net
  [$cell findITerm B] connect $source_net
  foreach cell_iterm [$cell getITerms] {
    if {[$cell_iterm isOutputSignal]} {
      $cell_iterm connect $net
      lappend new_outputs [$cell getName]/[[$cell_iterm getMTerm] getName]
    }
  }
  lappend touched $old_net $source_net $net

  # Its site beside the XOR, taken from the fill
  lassign [nearest_free_site $root_x $root_y [$master getWidth]] site_x site_y row run
  foreach fill $run {
    lassign $fill fill_x fill_width fill_inst
    if {$fill_x < $site_x + [$master getWidth] && $fill_x + $fill_width > $site_x} {
      odb::dbInst_destroy $fill_inst
      incr fill_removed
    }
  }
  set kept {}
  foreach fill [dict get $fill_by_row $site_y] {
    lassign $fill fill_x fill_width
    if {$fill_x >= $site_x + [$master getWidth] || $fill_x + $fill_width <= $site_x} {
      lappend kept $fill
    }
  }
  dict set fill_by_row $site_y $kept
  $cell setOrient [$row getOrient]
  $cell setLocation $site_x $site_y
  $cell setPlacementStatus FIRM
  puts $log [format "%s: %s %s at (%.2f, %.2f) um, into %s/%s, y2 from %s (%s, nearest pin %.1f um from the XOR)" \
    $name [$master getName] [$cell getName] [expr {$site_x / 1000.0}] [expr {$site_y / 1000.0}] \
    $inst_name $pin [$source_net getName] [expr {$source_polarity ? "true" : "complement"}] \
    [expr {$best_distance / 1000.0}]]
}

# Fill the rest of each opened gap
filler_placement -prefix ECO_FILL_ $fill_cells
set fill_added 0
foreach inst [$block getInsts] {
  if {[string match ECO_FILL_* [$inst getName]]} {
    incr fill_added
  }
}
check_placement
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
puts $log "cells added: [llength $new_outputs] logic, $fill_added fill; fill cells removed: $fill_removed"

# Incremental routing of the touched nets
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts $log "nets rerouted: [llength $touched] ([join [lmap net $touched {$net getName}] {, }])"
detailed_route -bottom_routing_layer $detailed_bottom_layer -top_routing_layer $max_signal_layer \
  -output_drc [file normalize $eco_dir/final/drc.rpt] -verbose 1

# Checks
set antennas [check_antennas -report_file [file normalize $eco_dir/final/antenna.rpt]]
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
set markers [router_markers $eco_dir/final/drc.rpt]
puts $log "router markers: $markers"
puts $log "unrouted nets: $unrouted"
puts $log "antenna violations: $antennas"

# Repair stays on the touched nets. No repair step is written, because
# every path through the new cells has slack at both corners; a miss there
# stops the stage rather than letting the repair reach other nets.
extract_for_timing $rc_rules
set touched_worst [touched_slacks routed]
close $log
if {$markers > 0 || $unrouted > 0 || $antennas > 0} {
  error "the ECO left $markers router markers, $unrouted unrouted nets and $antennas antenna violations"
}
if {$touched_worst < 0} {
  error "a path through the new cells misses by [format %.3f $touched_worst] ns"
}

# Database, DEF and netlists, as the flow's last stage writes them
write_db $eco_dir/final/final.odb
set lef_list [open $eco_dir/final/lef_files.txt w]
puts $lef_list [join [concat [list $tech_lef] $cell_lefs] "\n"]
close $lef_list
write_def $eco_dir/final/$top.def
write_verilog -remove_cells $fill_cells $eco_dir/final/$top.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $eco_dir/final/$top.power.v
