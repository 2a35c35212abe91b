# Clock insertion, skew and crossing register pairs of a layout, one mode a run
source [file dirname [info script]]/../flow/corners.tcl

set mode $::env(MODE)
set report_dir $::env(REPORT_DIR)
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "extract"}]
file mkdir $report_dir

# Limits in ns
# Each can be lowered from the environment, which is how the check is shown
# to fail.
proc limit {name value} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $value
}
set core_insertion_limit [limit CORE_INSERTION_LIMIT 3.0]
set divided_insertion_limit [limit DIVIDED_INSERTION_LIMIT 3.5]
set skew_limit [limit SKEW_LIMIT 0.6]
set crossing_limit [limit CROSSING_LIMIT 0.7]

read_corner_views
read_db $::env(DB)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_propagated_clock [all_clocks]

# Parasitics
if {$parasitics eq "extract"} {
  extract_for_timing $rc_rules
} else {
  estimate_parasitics -placement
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
proc arrivals {pin corner} {
  global edges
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

# A register by its instance name, a macro by its clock pin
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

# Sinks of each clock, with their arrivals at every corner
set sinks {}
set dividers {}
set arrivals {}
foreach pin $clock_pins {
  set name [get_full_name $pin]
  foreach corner $corners {
    dict for {clock time} [arrivals $pin $corner] {
      dict set arrivals $corner $name $clock $time
    }
  }
  if {![dict exists $arrivals slow $name]} {
    continue
  }
  foreach clock [dict keys [dict get $arrivals slow $name]] {
    if {[dict exists $divider_pins $name]} {
      dict lappend dividers $clock $pin
    } else {
      dict lappend sinks $clock $pin
    }
  }
}

set failures 0
set out [open $report_dir/clock_report_$mode.txt w]
puts $out "Mode $mode, parasitics: $parasitics"
puts $out "Arrival is the mean of the early and late arrival, in ns from the clock port."
puts $out ""

# Insertion and skew
puts $out [format "%-12s %-6s %7s %8s %8s %8s %8s %8s  %s" \
  clock corner sinks min mean max skew limit verdict]
foreach clock $clocks {
  set pins [dict get $sinks $clock]
  set insertion_limit [expr {$clock in {half_clk quarter_clk} ? $divided_insertion_limit : $core_insertion_limit}]
  foreach corner $corners {
    set times {}
    foreach pin $pins {
      lappend times [dict get $arrivals $corner [get_full_name $pin] $clock]
    }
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
    dict set means $clock $corner $mean
  }
}
puts $out ""
puts $out "Skew limit $skew_limit ns within each clock. Macro clock pins count as sinks."

# Macros and dividers
puts $out ""
puts $out [format "%-56s %-12s %-6s %8s %8s" "macro or divider clock pin" clock corner arrival "to mean"]
foreach clock $clocks {
  foreach pin [dict get $sinks $clock] {
    if {![get_property [$pin instance] is_memory]} {
      continue
    }
    foreach corner $corners {
      set time [dict get $arrivals $corner [get_full_name $pin] $clock]
      puts $out [format "%-56s %-12s %-6s %8.3f %8.3f" [get_full_name $pin] $clock $corner \
        $time [expr {$time - [dict get $means $clock $corner]}]]
    }
  }
}
dict for {clock pins} $dividers {
  foreach pin $pins {
    foreach corner $corners {
      puts $out [format "%-56s %-12s %-6s %8.3f" [get_full_name $pin] $clock $corner \
        [dict get $arrivals $corner [get_full_name $pin] $clock]]
    }
  }
}

# Crossing register pairs
# Each capture register's fanin is walked back to the register clock pins
# that launch into it, which finds every pair without enumerating paths.
if {$mode eq "func"} {
  set clock_of {}
  foreach clock $clocks {
    foreach pin [dict get $sinks $clock] {
      dict set clock_of [get_full_name $pin] $clock
    }
  }
  set pairs {}
  foreach clock $clocks {
    foreach pin [dict get $sinks $clock] {
      set capture_pin [get_full_name $pin]
      set inputs [get_pins -of_objects [$pin instance] -filter "direction == input"]
      foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        set launch_pin [get_full_name $start]
        if {![dict exists $clock_of $launch_pin]} {
          continue
        }
        set launch_clock [dict get $clock_of $launch_pin]
        if {$launch_clock eq $clock || ($launch_clock ne "core_clk" && $clock ne "core_clk")} {
          continue
        }
        dict set pairs [list [register_name $launch_pin] [register_name $capture_pin]] [list $launch_pin $capture_pin]
      }
    }
  }

  set over {}
  set tsv [open $report_dir/crossing_pairs.tsv w]
  puts $tsv "launch\tcapture\tlaunch_arrival_ns\tcapture_arrival_ns\tdifference_ns\tcorner"
  set worst {}
  dict for {names pins} $pairs {
    lassign $pins launch_pin capture_pin
    foreach corner $corners {
      set launch_time [dict get $arrivals $corner $launch_pin [dict get $clock_of $launch_pin]]
      set capture_time [dict get $arrivals $corner $capture_pin [dict get $clock_of $capture_pin]]
      set difference [expr {$launch_time - $capture_time}]
      puts $tsv [format "%s\t%s\t%.4f\t%.4f\t%.4f\t%s" {*}$names $launch_time $capture_time $difference $corner]
      if {![dict exists $worst $corner] || abs($difference) > abs([lindex [dict get $worst $corner] 0])} {
        dict set worst $corner [list $difference {*}$names]
      }
      if {abs($difference) > $crossing_limit} {
        dict incr over $corner
      }
    }
  }
  close $tsv

  puts $out ""
  puts $out "Crossing register pairs between core_clk and a divided clock: [dict size $pairs]"
  puts $out [format "%-6s %10s %8s %6s  %s" corner worst_ns limit over "pair (launch, capture)"]
  foreach corner $corners {
    if {![dict exists $worst $corner]} {
      puts $out "$corner: no crossing pair found"
      incr failures
      continue
    }
    lassign [dict get $worst $corner] difference launch capture
    set count [expr {[dict exists $over $corner] ? [dict get $over $corner] : 0}]
    puts $out [format "%-6s %10.3f %8.3f %6d  %s, %s" $corner $difference $crossing_limit $count $launch $capture]
    if {$count > 0} {
      incr failures
    }
  }
}

puts $out ""
puts $out [expr {$failures == 0 ? "clock report $mode: pass" : "clock report $mode: FAIL ($failures)"}]
close $out

set text [open $report_dir/clock_report_$mode.txt r]
puts [read $text]
close $text
if {$failures > 0} {
  exit 1
}
