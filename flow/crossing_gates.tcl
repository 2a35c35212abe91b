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
# register's clock pin moves; the gates and their subtrees stay as built.
# Hold repair follows, since an earlier launch eats into hold within its own
# clock.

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

proc balance_crossing_gates {gate_master buffer_pattern margin scene report} {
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
      set parent [crossing_parent_net $iterm $buffer_pattern]
      if {$parent eq ""} {
        puts $out "round $round: $launch stays at [format %.3f $difference] ns: no buffer above it"
        continue
      }
      $iterm disconnect
      $iterm connect $parent
      dict lappend moved $launch [$parent getName]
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
    puts $out "  $launch: [llength $nets] levels, now on [lindex $nets end]"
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
