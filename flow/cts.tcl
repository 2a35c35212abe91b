# Clock trees, then setup and hold repair on propagated clocks
source [file dirname [info script]]/corners.tcl

load_corner_stage place $place_sdc
file mkdir $flow_dir/cts

hold_off_crosstalk_repair
set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set root [$block findInst $root_mux]
set root_net [[$root findITerm X] getNet]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
lassign [$root getLocation] root_x root_y
set root_x [expr {double($root_x) / $dbu}]
set root_y [expr {double($root_y) / $dbu}]

proc place_near_root {inst dx rows} {
  global root_x root_y row_height dbu
  $inst setLocation [expr {round(($root_x + $dx) * $dbu)}] [expr {round(($root_y + $rows * $row_height) * $dbu)}]
  $inst setPlacementStatus PLACED
}

# Dividers beside the root mux
# Both divider registers and both bypass legs take the root clock ahead of
# any tree, so the divided trees start one register (or one delay cell) and
# one mux after the root, as the core tree does after its root buffer.
set index 0
foreach name $divider_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no divider cell $name"
  }
  place_near_root $inst [expr {$divider_offset * (1 + $index / 2)}] [expr {$index % 2}]
  incr index
}

# Core tree root
# Every other load of the root net moves behind one buffer, so that the tree
# builder starts the core tree there and leaves the dividers on the root.
set core_root [odb::dbInst_create $block [$db findMaster $core_root_cell] core_tree_root]
set core_net [odb::dbNet_create $block core_tree]
$core_net setSigType CLOCK
set divider_pins 0
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[$inst getName] in $divider_cells} {
    incr divider_pins
    continue
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $core_net
  $inst setDoNotTouch $kept
}
if {$divider_pins != 4} {
  error "root net feeds $divider_pins divider pins, expected 4"
}
[$core_root findITerm X] connect $core_net
place_near_root $core_root [expr {$divider_offset / 2}] 2

# Core root delay
# The divided trees start a register and a mux after the root, about 0.4 ns
# at the slow corner, so the core tree starts behind delay cells of about
# that much, and all three trees then arrive together.
set feed $root_net
set index 0
set root_delay_names {}
foreach master $core_root_delays {
  set delay [odb::dbInst_create $block [$db findMaster $master] core_root_delay_$index]
  set net [odb::dbNet_create $block core_root_delay_${index}_clock]
  $net setSigType CLOCK
  [$delay findITerm A] connect $feed
  [$delay findITerm X] connect $net
  place_near_root $delay [expr {$divider_offset / 4}] [expr {2 + $index}]
  lappend root_delay_names [$delay getName]
  set feed $net
  incr index
}
[$core_root findITerm A] connect $feed
foreach name [concat core_tree_root $root_delay_names] {
  [$block findInst $name] setDoNotTouch 1
}

# Divider outputs
# Each divider register drives its bypass mux alone and the phase logic
# through a buffer, which keeps the clock edge at its Q sharp.
foreach name [lrange $divider_cells 0 1] {
  set net [[[$block findInst $name] findITerm Q] getNet]
  unset_dont_touch [get_nets [$net getName]]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $divider_cells} {
      lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  insert_buffer -buffer_cell $divider_data_cell -load_pins $loads \
    -location [list [expr {$root_x + 1.5 * $divider_offset}] [expr {$root_y + 2 * $row_height}]] \
    -buffer_name divider_data -net_name divider_data_net
}

detailed_placement
foreach name [concat $divider_cells $root_delay_names core_tree_root] {
  [$block findInst $name] setPlacementStatus FIRM
}

# Trees
set_cts_config -skip_nets [list [$root_net getName]]
estimate_parasitics -placement
build_clock_trees $cts_cluster_size $cts_max_skew $cts_ndr $cts_leaf_cell $cts_leaf_slew

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc $place_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock nets slower than the leaves' aim
# The tree builder aims its slew at the register clock pins only, and
# leaves weak cells on long nets inside a tree, such as the inverters of the
# register file's gated subtrees, whose 300 um nets route to 40 to 60% more
# capacitance than the estimate gives. Behind two of them the half clock's
# latest registers took 1.14 ns from their clock gate, where the estimate
# gave 0.88 ns. Each clock buffer or inverter whose output slew exceeds the
# leaves' aim at the slow corner steps up one size, round by round, so that
# no net inside a tree is slower than its leaves.
proc size_slow_clock_cells {aim report} {
  set steps {
    sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16
    sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_8 sg13g2_inv_16
  }
  set db [ord::get_db]
  set out [open $report w]
  puts $out "Clock cells sized up where their output slew exceeded $aim ns at the slow corner, estimated wires"
  set total 0
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set sized {}
    foreach inst [[ord::get_db_block] getInsts] {
      set master [[$inst getMaster] getName]
      if {![dict exists $steps $master] || [$inst isDoNotTouch]} {
        continue
      }
      set output [expr {[string match *_inv_* $master] ? "Y" : "X"}]
      set iterm [$inst findITerm $output]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
        continue
      }
      set pin [get_pins [$inst getName]/$output]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $aim} {
        lappend sized [list $inst $master $slew]
      }
    }
    foreach item $sized {
      lassign $item inst master slew
      $inst swapMaster [$db findMaster [dict get $steps $master]]
      puts $out [format "  round %d %-36s %-14s -> %-14s %.3f ns" $round [$inst getName] $master [dict get $steps $master] $slew]
    }
    puts $out "round $round: [llength $sized] cells"
    incr total [llength $sized]
    if {[llength $sized] == 0} {
      break
    }
  }
  puts $out "cells sized up: $total"
  close $out
  return $total
}
set clock_cells_sized [size_slow_clock_cells $cts_leaf_slew $flow_dir/cts/clock_sizing.rpt]
puts "clock cells sized up: $clock_cells_sized"

# Crossing captures at clock gates
# Each register that feeds a clock gate of another clock moves up its tree
# until its arrival is within the margin of the gate's clock pin.
source [file dirname [info script]]/crossing_gates.tcl
set over [balance_crossing_gates $clock_gate_cell $clock_buffer_pattern $crossing_tap_cell $crossing_gate_margin slow \
  $flow_dir/cts/crossing_gates.rpt]
if {$over > 0} {
  error "$over crossing captures at clock gates stay over $crossing_gate_margin ns, see crossing_gates.rpt"
}
trim_crossing_launches $clock_gate_cell $crossing_trim_cell $crossing_trim_guard $crossing_trim_limit slow \
  $flow_dir/cts/crossing_gates.rpt

# Bank read clocks
# A bank's read data takes 6.9 ns from A_CLK at the slow corner and goes
# straight into its merge engine's capture registers, which the tree clocks
# earlier than the macro. Moving A_CLK one buffer up gives that path the
# leaf's delay. The write port and every input's hold stay on B_CLK's leaf.
# A net that already drives eight loads, the kit's fanout limit, takes no
# more, and its bank keeps A_CLK on the leaf. A sibling net at that level
# was tried and arrived 0.5 ns ahead of the tree's mean.
proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

set read_clocks_moved 0
set read_clocks_kept 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master || ![regexp {^g_bank} [$inst getName]]} {
    continue
  }
  set iterm [$inst findITerm $bank_read_clock_pin]
  set parent [crossing_parent_net $iterm $clock_buffer_pattern]
  if {$parent eq ""} {
    error "[$inst getName] $bank_read_clock_pin has no buffer above it"
  }
  if {[net_loads $parent] >= $cts_cluster_size} {
    puts "bank read clock: [$inst getName]/$bank_read_clock_pin stays on its leaf, [$parent getName] has [net_loads $parent] loads"
    incr read_clocks_kept
    continue
  }
  $iterm disconnect
  $iterm connect $parent
  puts "bank read clock: [$inst getName]/$bank_read_clock_pin now on [$parent getName], [net_loads $parent] loads"
  incr read_clocks_moved
}
if {$read_clocks_moved + $read_clocks_kept != 8} {
  error "found [expr {$read_clocks_moved + $read_clocks_kept}] bank read clocks, expected 8"
}
estimate_parasitics -placement

# Repair on both corners
repair_limits
repair_timing -setup -setup_margin [dict get $setup_margins tree]
repair_timing -recover_power $recover_power_percent -setup_margin [dict get $setup_margins tree]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Reports
estimate_parasitics -placement
write_slack_table $flow_dir/cts/timing.rpt "Worst slack by clock and corner, estimated wires, propagated clocks"
report_tns >> $flow_dir/cts/timing.rpt
report_worst_slack -max >> $flow_dir/cts/timing.rpt
report_worst_slack -min >> $flow_dir/cts/timing.rpt
report_clock_latency -digits 3 >> $flow_dir/cts/timing.rpt
report_design_area >> $flow_dir/cts/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/cts/limits.rpt

save_stage cts
