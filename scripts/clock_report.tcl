# Clock insertion, skew and crossing register pairs of a layout, one mode and one corner a run
source [file dirname [info script]]/../flow/corners.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set report_dir $::env(REPORT_DIR)
# A SPEF file of the corner, or estimate
set parasitics [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
file mkdir $report_dir
if {$corner ni $corners} {
  error "corner $corner is not one of $corners"
}

# Limits in ns
foreach name {CORE_INSERTION_LIMIT DIVIDED_INSERTION_LIMIT CLOCK_SKEW_LIMIT CROSSING_LIMIT} {
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
    error "limit $name is not set to a number"
  }
}
set core_insertion_limit $::env(CORE_INSERTION_LIMIT)
set divided_insertion_limit $::env(DIVIDED_INSERTION_LIMIT)
set skew_limit $::env(CLOCK_SKEW_LIMIT)
set crossing_limit $::env(CROSSING_LIMIT)

# Views of the one corner
# With both corners loaded, a generated clock takes the slow corner's
# latency up to its divider at the fast corner too, so each corner is
# judged in a session of its own.
define_corners $corner
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib [set ${corner}_libs] {
  read_liberty -corner $corner $lib
}
read_db $::env(DB)
read_sdc $::env(SDC)
set_signoff_wire_values [list $corner]
set_propagated_clock [all_clocks]

# Parasitics
if {$parasitics eq "estimate"} {
  estimate_parasitics -placement
} elseif {[file exists $parasitics]} {
  read_parasitics $corner $parasitics
} else {
  error "parasitics $parasitics: no such SPEF file"
}

# Clocks of the mode
if {$mode eq "func"} {
  set clocks {core_clk half_clk quarter_clk}
} else {
  set clocks {scan_clk}
}
set edges {}
foreach clock $clocks {
  dict set edges $clock [lindex [[lindex [get_clocks $clock] 0] waveform] 0]
}

# Arrivals of the rising clock edges at a pin, midway between early and late
# With equal early and late derates the midpoint is the arrival without
# derate, which is what insertion and skew limits are stated for.
proc arrivals {pin} {
  global edges corner
  with_output_to_variable text [list report_arrival -scene $corner -digits 5 $pin]
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]
        && [dict exists $edges $clock]} {
      dict set found $clock [expr {($early + $late) / 2.0 - [dict get $edges $clock]}]
    }
  }
  return $found
}

# A register or clock gate by its instance name, a macro by its clock pin
proc register_name {pin} {
  return [regsub {/CLK$} $pin {}]
}

# Register and macro clock pins
set clock_pins [all_registers -edge_triggered -clock_pins]

# Dividers
# The divider registers take the root clock in every mode and are no sinks
# of a tree. In the functional mode they must be exactly the registers that
# launch the generated clocks.
set divider_pins {}
foreach name $divider_cells {
  set pins [get_pins -quiet "$name/CLK"]
  if {[llength $pins]} {
    dict set divider_pins [get_full_name [lindex $pins 0]] 1
  }
}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    foreach pin [get_fanin -to [get_property $clock sources] -startpoints_only -flat] {
      if {[get_property $pin is_register_clock] && ![dict exists $divider_pins [get_full_name $pin]]} {
        error "[get_full_name $pin] launches [get_name $clock] but is not among the divider cells"
      }
    }
  }
}

# Sinks of each clock, with their arrivals
set sinks {}
set dividers {}
set arrival_at {}
set clock_of {}
set unclocked {}
foreach pin $clock_pins {
  set name [get_full_name $pin]
  set found [arrivals $pin]
  if {[dict size $found] == 0} {
    lappend unclocked $name
    continue
  }
  dict for {clock time} $found {
    dict set arrival_at $name $time
    dict set clock_of $name $clock
    if {[dict exists $divider_pins $name]} {
      dict lappend dividers $clock $pin
    } else {
      dict lappend sinks $clock $pin
    }
  }
}

set failures 0
set out [open $report_dir/clock_report_${mode}_$corner.txt w]
puts $out "Mode $mode, corner $corner, parasitics: $parasitics"
puts $out "Arrival is the mean of the early and late arrival, in ns from the clock port."
puts $out ""

# Insertion and skew
puts $out [format "%-12s %-6s %7s %8s %8s %8s %8s %8s  %s" \
  clock corner sinks min mean max skew limit verdict]
foreach clock $clocks {
  if {![dict exists $sinks $clock]} {
    puts $out "FAIL $clock: no sinks found"
    incr failures
    continue
  }
  set pins [dict get $sinks $clock]
  set insertion_limit [expr {$clock in {half_clk quarter_clk} ? $divided_insertion_limit : $core_insertion_limit}]
  set times [lmap pin $pins {dict get $arrival_at [get_full_name $pin]}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set skew [expr {$high - $low}]
  set verdict pass
  if {$high > $insertion_limit} {
    set verdict "FAIL insertion over $insertion_limit"
    incr failures
  }
  if {$skew > $skew_limit} {
    set verdict [expr {$verdict eq "pass" ? "FAIL skew" : "$verdict, skew"}]
    incr failures
  }
  puts $out [format "%-12s %-6s %7d %8.3f %8.3f %8.3f %8.3f %8.3f  %s" \
    $clock $corner [llength $pins] $low $mean $high $skew $insertion_limit $verdict]
  dict set means $clock $mean
}
puts $out ""
puts $out "Skew limit $skew_limit ns within each clock. Macro clock pins count as sinks."

# Registers that no clock of the mode reaches
if {[llength $unclocked]} {
  puts $out ""
  puts $out "FAIL [llength $unclocked] register clock pins without a clock of the mode, for example:"
  foreach name [lrange $unclocked 0 9] {
    puts $out "  $name"
  }
  incr failures
}

# Macros and dividers
puts $out ""
puts $out [format "%-56s %-12s %-6s %8s %8s" "macro or divider clock pin" clock corner arrival "to mean"]
foreach clock $clocks {
  if {![dict exists $sinks $clock]} {
    continue
  }
  foreach pin [dict get $sinks $clock] {
    if {![get_property [$pin instance] is_memory]} {
      continue
    }
    set time [dict get $arrival_at [get_full_name $pin]]
    puts $out [format "%-56s %-12s %-6s %8.3f %8.3f" [get_full_name $pin] $clock $corner \
      $time [expr {$time - [dict get $means $clock]}]]
  }
}
dict for {clock pins} $dividers {
  foreach pin $pins {
    puts $out [format "%-56s %-12s %-6s %8.3f" [get_full_name $pin] $clock $corner \
      [dict get $arrival_at [get_full_name $pin]]]
  }
}

# Crossing register pairs
# The timer gives every endpoint that one clock launches into and the other
# captures. The fanin of each such endpoint, walked back to the clock pins,
# gives its launch registers without enumerating paths. Clock gates count as
# capture registers, since their enable is checked like a register input.
# Anything else on either side is a crossing register without a partner.
if {$mode eq "func"} {
  set pairs {}
  set unpaired {}
  set clear_endpoints {}
  set port_endpoints 0
  foreach {launch_clock capture_clock} {
    core_clk half_clk  half_clk core_clk  core_clk quarter_clk  quarter_clk core_clk
  } {
    foreach path [find_timing_paths -from [get_clocks $launch_clock] -to [get_clocks $capture_clock] \
        -path_delay max -group_path_count 100000000 -endpoint_path_count 1] {
      set endpoint [get_property $path endpoint]
      set endpoint_name [get_full_name $endpoint]
      if {[get_property $endpoint is_port]} {
        incr port_endpoints
        continue
      }
      set instance [$endpoint instance]
      set capture_pin [get_property $path endpoint_clock_pin]
      set capture_name [get_full_name $capture_pin]
      if {[get_property $instance is_clock_gate] && ![dict exists $arrival_at $capture_name]} {
        dict for {clock time} [arrivals $capture_pin] {
          dict set arrival_at $capture_name $time
          dict set clock_of $capture_name $clock
        }
      }
      if {![dict exists $clock_of $capture_name] || [dict get $clock_of $capture_name] ne $capture_clock} {
        dict set unpaired $endpoint_name [list $capture_clock \
          "captures $launch_clock in [get_property $instance ref_name], which is no register of $capture_clock"]
        continue
      }

      set launches 0
      foreach start [get_fanin -to $endpoint -startpoints_only -flat] {
        set start_name [get_full_name $start]
        if {[dict exists $clock_of $start_name]} {
          if {[dict get $clock_of $start_name] eq $launch_clock} {
            dict set pairs [list [register_name $start_name] [register_name $capture_name]] \
              [list $start_name $capture_name $launch_clock $capture_clock]
            incr launches
          }
        } elseif {![get_property $start is_port] && $start_name ne $endpoint_name} {
          dict set unpaired $start_name [list $launch_clock \
            "launches into $endpoint_name ($capture_clock) and is no register"]
        }
      }
      # A path through a register's clear starts at a reset synchronizer,
      # which the fanin walk does not reach across the clear. Such a path
      # is no register crossing, and the clear-arc report times it, so it
      # is counted apart and not paired.
      set start [get_property $path startpoint]
      if {$launches == 0 && [regexp {^u_clock_reset\.u_[a-z]+_sync\.} [get_full_name $start]]} {
        dict set clear_endpoints $endpoint_name 1
        continue
      }
      if {$launches == 0 && ![get_property $start is_port]} {
        dict set unpaired $endpoint_name [list $capture_clock \
          "captures $launch_clock, but no register of $launch_clock was found in its fanin"]
      }
    }
  }

  # Pair list of the corner
  set tsv [open $report_dir/crossing_pairs_$corner.tsv w]
  puts $tsv "launch\tcapture\tlaunch_clock\tcapture_clock\tlaunch_arrival_ns\tcapture_arrival_ns\tdifference_ns"
  set worst {}
  set over {}
  set counts {}
  dict for {names pins} $pairs {
    lassign $pins launch_pin capture_pin launch_clock capture_clock
    set launch_time [dict get $arrival_at $launch_pin]
    set capture_time [dict get $arrival_at $capture_pin]
    set difference [expr {$launch_time - $capture_time}]
    puts $tsv [format "%s\t%s\t%s\t%s\t%.4f\t%.4f\t%.4f" {*}$names $launch_clock $capture_clock \
      $launch_time $capture_time $difference]
    set direction "$launch_clock $capture_clock"
    dict incr counts $direction
    if {![dict exists $worst $direction] || abs($difference) > abs([lindex [dict get $worst $direction] 0])} {
      dict set worst $direction [list $difference {*}$names]
    }
    if {abs($difference) > $crossing_limit} {
      dict incr over $direction
    }
  }
  close $tsv

  set tsv [open $report_dir/crossing_unpaired_$corner.tsv w]
  puts $tsv "point\tclock\treason"
  dict for {name entry} $unpaired {
    puts $tsv [join [list $name {*}$entry] "\t"]
  }
  close $tsv

  puts $out ""
  puts $out "Crossing register pairs between core_clk and a divided clock: [dict size $pairs]"
  puts $out "Difference is the launch arrival less the capture arrival, limit $crossing_limit ns either way."
  puts $out [format "%-12s %-12s %6s %10s %6s  %s" from to pairs worst_ns over "pair (launch, capture)"]
  foreach {launch_clock capture_clock} {core_clk half_clk half_clk core_clk core_clk quarter_clk quarter_clk core_clk} {
    set direction "$launch_clock $capture_clock"
    if {![dict exists $counts $direction]} {
      puts $out [format "%-12s %-12s %6d  FAIL no crossing pair found" $launch_clock $capture_clock 0]
      incr failures
      continue
    }
    lassign [dict get $worst $direction] difference launch capture
    set count [expr {[dict exists $over $direction] ? [dict get $over $direction] : 0}]
    puts $out [format "%-12s %-12s %6d %10.3f %6d  %s, %s" $launch_clock $capture_clock \
      [dict get $counts $direction] $difference $count $launch $capture]
    if {$count > 0} {
      puts $out "FAIL $count pairs from $launch_clock to $capture_clock differ by more than $crossing_limit ns"
      incr failures
    }
  }
  puts $out "Endpoints at ports, which pair with no register: $port_endpoints"

  # Crossing captures at clock gates
  # A gate's clock pin sits above its subtree, earlier than the registers at
  # the leaves. The clock-tree script moves each register that feeds such a
  # gate from another clock up its tree until the pair is within its margin
  # (flow settings, crossing_gate_margin, with estimated wires); this is the
  # same pair on the final layout, against the limit above.
  set gate_pairs 0
  puts $out ""
  puts $out "Crossing captures at clock gates (launch, gate, difference in ns):"
  dict for {names pins} $pairs {
    lassign $pins launch_pin capture_pin launch_clock capture_clock
    set capture_cell [get_cells -quiet [regsub {/CLK$} $capture_pin {}]]
    if {[llength $capture_cell] == 0 || ![get_property [lindex $capture_cell 0] is_clock_gate]} {
      continue
    }
    set difference [expr {[dict get $arrival_at $launch_pin] - [dict get $arrival_at $capture_pin]}]
    puts $out [format "  %-52s %-44s %s>%s %7.3f" {*}$names $launch_clock $capture_clock $difference]
    incr gate_pairs
  }
  puts $out "Crossing captures at clock gates: $gate_pairs"

  puts $out ""
  puts $out "Endpoints reached from the other clock only through a reset clear, not paired: [dict size $clear_endpoints]"
  puts $out "Crossing registers without a partner: [dict size $unpaired]"
  dict for {name entry} $unpaired {
    puts $out "FAIL unpaired $name: [lindex $entry 1]"
    incr failures
  }
}

puts $out ""
puts $out [expr {$failures == 0 ? "clock report $mode $corner: pass" : "clock report $mode $corner: FAIL ($failures)"}]
close $out

set text [open $report_dir/clock_report_${mode}_$corner.txt r]
puts [read $text]
close $text
if {$failures > 0} {
  exit 1
}
