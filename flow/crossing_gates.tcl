# Crossing captures at clock gates
#
# A clock gate whose enable comes from a register of another clock captures a
# crossing at its own clock pin. That pin sits above the gate's subtree, so it
# takes the clock earlier than the registers at the leaves, by about the
# subtree's delay, while the launching register sits at a leaf of its own
# tree. The difference grows with the gated register count and with the
# floorplan. After the trees are built, we move each such launching register
# up its tree, one buffer at a time, until its arrival lies within the margin
# of every clock gate that it feeds across clocks. Only the launching
# register's clock moves; the gates and their subtrees stay as built.
# The register takes its clock through a tap buffer that stands beside the
# driver of the tree net it moves to, so that the tree net gains one pin and
# no wire. Hung on that net directly, the register's wire to its own place,
# a few hundred microns, loads the net's driver and slows every sink below
# it (0.16 ns on 93 half-clock sinks behind a buf_2 three levels up, run
# route-10). Hold repair follows, since an earlier launch eats into hold
# within its own clock.

# Arrival of the rising clock edge at a pin, midway between early and late,
# at one scene, with the clock's name
proc crossing_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 5 $pin]
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
      set edge [lindex [[lindex [get_clocks $clock] 0] waveform] 0]
      return [list $clock [expr {($early + $late) / 2.0 - $edge}]]
    }
  }
  return {}
}

# The net one buffer above a clock pin's net, or "" at a non-buffer driver
proc crossing_parent_net {iterm buffer_pattern} {
  set net [$iterm getNet]
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    if {![string match $buffer_pattern [[$inst getMaster] getName]]} {
      return ""
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    return [$input getNet]
  }
  return ""
}

# Clock gates with a launching register of another clock, and the
# differences, launch arrival less gate arrival
proc crossing_gate_pairs {gate_master scene} {
  set block [ord::get_db_block]
  set pairs {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $gate_master} {
      continue
    }
    set gate [get_full_name [get_pins [$inst getName]/CLK]]
    set gate_arrival [crossing_arrival $gate $scene]
    if {$gate_arrival eq ""} {
      continue
    }
    lassign $gate_arrival gate_clock gate_time
    foreach start [get_fanin -to [get_pins [$inst getName]/GATE] -startpoints_only -flat] {
      if {[get_property $start is_port] || ![get_property $start is_register_clock]} {
        continue
      }
      set launch_arrival [crossing_arrival [get_full_name $start] $scene]
      if {$launch_arrival eq ""} {
        continue
      }
      lassign $launch_arrival launch_clock launch_time
      if {$launch_clock eq $gate_clock} {
        continue
      }
      lappend pairs [list [get_full_name $start] $gate $launch_clock $gate_clock \
        [expr {$launch_time - $gate_time}]]
    }
  }
  return $pairs
}

# Driver instance of a net, or NULL
proc crossing_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Move a launching register's clock to the tree net above it through its
# tap buffer, which is made on the first move. Returns the new tree net's
# name, or "" where no buffer stands above.
proc crossing_move_up {iterm launch tap_cell buffer_pattern} {
  set block [ord::get_db_block]
  if {![dict exists $::crossing_taps $launch]} {
    set parent [crossing_parent_net $iterm $buffer_pattern]
    if {$parent eq ""} {
      return ""
    }
    set index [dict size $::crossing_taps]
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster $tap_cell] crossing_tap_$index]
    if {$tap eq "NULL"} {
      error "crossing tap: no cell $tap_cell"
    }
    set tap_net [odb::dbNet_create $block crossing_tap_net_$index]
    $tap_net setSigType CLOCK
    $iterm disconnect
    $iterm connect $tap_net
    [$tap findITerm X] connect $tap_net
    dict set ::crossing_taps $launch [$tap getName]
  } else {
    set tap [$block findInst [dict get $::crossing_taps $launch]]
    set parent [crossing_parent_net [$tap findITerm A] $buffer_pattern]
    if {$parent eq ""} {
      return ""
    }
    [$tap findITerm A] disconnect
  }
  [$tap findITerm A] connect $parent
  set driver [crossing_net_driver $parent]
  lassign [$driver getLocation] x y
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
  return [$parent getName]
}

proc balance_crossing_gates {gate_master buffer_pattern tap_cell margin scene report} {
  set ::crossing_as_built {}
  set ::crossing_taps {}
  set block [ord::get_db_block]
  set out [open $report w]
  puts $out "Crossing captures at clock gates, scene $scene, margin $margin ns"
  puts $out "Difference is the launching register's arrival less the gate's clock pin arrival."
  set moved {}
  for {set round 0} {$round < 12} {incr round} {
    estimate_parasitics -placement
    set pairs [crossing_gate_pairs $gate_master $scene]
    if {$round == 0} {
      puts $out ""
      puts $out "As built: [llength $pairs] pairs"
      foreach pair $pairs {
        puts $out [format "  %-52s %-44s %s>%s %7.3f" {*}$pair]
        set launch [lindex $pair 0]
        if {![dict exists $::crossing_as_built $launch]} {
          dict set ::crossing_as_built $launch [lindex [crossing_arrival $launch $scene] 1]
        }
      }
    }
    # The largest difference of each launching register
    set worst {}
    foreach pair $pairs {
      lassign $pair launch gate launch_clock gate_clock difference
      if {![dict exists $worst $launch] || $difference > [dict get $worst $launch]} {
        dict set worst $launch $difference
      }
    }
    set changed 0
    dict for {launch difference} $worst {
      if {$difference <= $margin} {
        continue
      }
      set name [regsub {/CLK$} $launch {}]
      set iterm [[$block findInst $name] findITerm CLK]
      set parent [crossing_move_up $iterm $launch $tap_cell $buffer_pattern]
      if {$parent eq ""} {
        puts $out "round $round: $launch stays at [format %.3f $difference] ns: no buffer above it"
        continue
      }
      dict lappend moved $launch $parent
      incr changed
    }
    if {$changed == 0} {
      break
    }
  }
  estimate_parasitics -placement
  set pairs [crossing_gate_pairs $gate_master $scene]
  puts $out ""
  puts $out "Launching registers moved up their tree: [dict size $moved]"
  dict for {launch nets} $moved {
    puts $out "  $launch: [llength $nets] levels, now on [lindex $nets end] through [dict get $::crossing_taps $launch]"
  }
  puts $out ""
  puts $out "After: [llength $pairs] pairs"
  set over 0
  foreach pair $pairs {
    puts $out [format "  %-52s %-44s %s>%s %7.3f" {*}$pair]
    if {abs([lindex $pair 4]) > $margin} {
      incr over
    }
  }
  puts $out ""
  puts $out "pairs over the margin: $over"
  close $out
  return $over
}

# Mean arrival at the clock pins of a clock's registers
proc crossing_mean_arrival {clock scene} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [crossing_arrival [get_full_name $pin] $scene]
    if {$arrival ne ""} {
      set sum [expr {$sum + [lindex $arrival 1]}]
      incr count
    }
  }
  return [expr {$count > 0 ? $sum / $count : 0.0}]
}

# Trim of a moved launching register
# A whole buffer level can take a register further ahead of its own tree
# than the port budgets allow, since it also launches at a port. While a
# moved register arrives more than guard ns before the mean of its clock's
# registers, we put one clock buffer in front of its clock pin, as long as
# its pairs stay within limit.
proc trim_crossing_launches {gate_master buffer_cell guard limit scene report} {
  global crossing_as_built
  set out [open $report a]
  puts $out ""
  puts $out "Trim of moved launching registers, guard $guard ns, pair limit $limit ns"
  set index 0
  foreach launch [dict keys $crossing_as_built] {
    lassign [crossing_arrival $launch $scene] clock
    set mean [crossing_mean_arrival $clock $scene]
    for {set step 0} {$step < 3} {incr step} {
      estimate_parasitics -placement
      set now [lindex [crossing_arrival $launch $scene] 1]
      set ahead [expr {$mean - $now}]
      set worst -1e9
      foreach pair [crossing_gate_pairs $gate_master $scene] {
        if {[lindex $pair 0] eq $launch} {
          set worst [expr {max($worst, [lindex $pair 4])}]
        }
      }
      puts $out [format "  %-52s %.3f ns ahead of the mean, worst pair %.3f ns" $launch $ahead $worst]
      if {$ahead <= $guard} {
        break
      }
      set name [regsub {/CLK$} $launch {}]
      set inst [[ord::get_db_block] findInst $name]
      set iterm [$inst findITerm CLK]
      set parent [$iterm getNet]
      set box [$inst getBBox]
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $launch] \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
        -buffer_name crossing_trim_$index -net_name crossing_trim_net_$index
      estimate_parasitics -placement
      set after -1e9
      foreach pair [crossing_gate_pairs $gate_master $scene] {
        if {[lindex $pair 0] eq $launch} {
          set after [expr {max($after, [lindex $pair 4])}]
        }
      }
      if {$after > $limit} {
        puts $out [format "  %-52s a buffer would take its pair to %.3f ns, taken out" $launch $after]
        set trim_net [$iterm getNet]
        set trim [[$trim_net getFirstOutput] getInst]
        $iterm disconnect
        $iterm connect $parent
        odb::dbInst_destroy $trim
        odb::dbNet_destroy $trim_net
        break
      }
      puts $out "  $launch: [[[[$iterm getNet] getFirstOutput] getInst] getName] ($buffer_cell) in front of its clock pin"
      incr index
    }
  }
  close $out
}
