# Picture of the routed block from its DEF, standard cells coloured by unit
source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# Units
# Each unit is one highlight group of the viewer, in the group's own colour.
# The legend repeats those colours, so the order must stay as it is.
set units {
  {lanes                  green        {g_lane*}}
  {{serializer, crossbar} yellow       {u_serializer.* u_crossbar.*}}
  {{merge engines}        cyan         {g_bank*}}
  {readout                magenta      {u_readout.*}}
  {deinterleaver          red          {u_deinterleaver.* g_delay*}}
  {geometry               dark_green   {u_geometry.*}}
  {{register file}        dark_magenta {u_axi_regs.* u_outside_counter.*}}
  {clocks                 blue         {u_clock_reset.*}}
}
set clock_group [lsearch -index 0 $units clocks]

proc unit_of_name {name} {
  global units
  set group 0
  foreach unit $units {
    foreach pattern [lindex $unit 2] {
      if {[string match $pattern $name]} {
        return $group
      }
    }
    incr group
  }
  return -1
}

# Named cells, and cells that drive a named or a clock net
# Synthesis keeps the names of registers and of cells placed by hand, and
# gives the rest numbers, so those join a unit through their nets below.
array set group_of {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[$master isFiller]} {
    continue
  }
  set name [$inst getName]
  set group [unit_of_name $name]
  if {$group < 0} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getIoType] ne "OUTPUT"} {
        continue
      }
      if {[$net getSigType] eq "CLOCK"} {
        set group $clock_group
      } else {
        set group [unit_of_name [$net getName]]
      }
      if {$group >= 0} {
        break
      }
    }
  }
  set group_of($name) $group
}

# Drivers and readers of each signal net
# Wide nets (resets, scan enable, test mode) would spread one unit over all.
set wide_net 64
array set drivers {}
array set readers {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set out {}
  set in {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {![info exists group_of($name)]} {
      continue
    }
    if {[$iterm getIoType] eq "OUTPUT"} {
      lappend out $name
    } else {
      lappend in $name
    }
  }
  if {[llength $in] > $wide_net || [llength $out] == 0} {
    continue
  }
  foreach name $in {
    lappend drivers($name) {*}$out
  }
  foreach name $out {
    lappend readers($name) {*}$in
  }
}

# Spread the units over the unnamed cells
# Backwards first, so that logic joins the unit that it feeds, then forwards
# for logic that feeds only ports.
proc spread {neighbours_name} {
  global group_of
  upvar #0 $neighbours_name neighbours
  set queue {}
  foreach {name group} [array get group_of] {
    if {$group >= 0} {
      lappend queue $name
    }
  }
  while {[llength $queue]} {
    set next {}
    foreach name $queue {
      if {![info exists neighbours($name)]} {
        continue
      }
      foreach other $neighbours($name) {
        if {$group_of($other) < 0} {
          set group_of($other) $group_of($name)
          lappend next $other
        }
      }
    }
    set queue $next
  }
}
spread drivers
spread readers

# Cells by unit, for the log
set counts [dict create -1 0]
foreach name [array names group_of] {
  dict incr counts $group_of($name)
}
set group 0
foreach unit $units {
  puts [format "%-22s %7d cells" [lindex $unit 0] [expr {[dict exists $counts $group] ? [dict get $counts $group] : 0}]]
  incr group
}
puts [format "%-22s %7d cells" "no unit" [dict get $counts -1]]

# Drawing
# The viewer highlights only in a GUI session, which runs offscreen here.
proc draw {} {
  global block units group_of macros image
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
      gui::set_display_controls "Layers/[$layer getName]" visible false
    }
  }
  gui::set_display_controls "Blockages/Placement" visible false
  foreach {name group} [array get group_of] {
    if {$group >= 0} {
      gui::highlight_inst $name $group
    }
  }

  # Macro names
  set unit [$block getDbUnitsPerMicron]
  foreach inst $macros {
    if {[regexp {^g_(delay|bank)\\?\[(\d+)\\?\]} [$inst getName] -> kind index]} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
      add_label -position [list $x $y] -anchor center -color white -size 14 \
        [expr {$kind eq "delay" ? "D$index" : "S$index"}]
    }
  }

  # Spare groups and revision pairs
  set spare_boxes [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(spare_[a-z]+[0-9]*_[0-9]+)_} $name -> group]} {
      set key $group
    } elseif {[regexp {^u_axi_regs\.g_metal} $name]} {
      set key revision
    } else {
      continue
    }
    set box [$inst getBBox]
    if {[dict exists $spare_boxes $key]} {
      lassign [dict get $spare_boxes $key] x0 y0 x1 y1
      dict set spare_boxes $key [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set spare_boxes $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict for {key box} $spare_boxes {
    lassign $box x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2.0 / $unit}]
    set y [expr {($y0 + $y1) / 2.0 / $unit}]
    add_label -position [list $x $y] -anchor center -color white -size 11 \
      [expr {$key eq "revision" ? "R" : "x"}]
  }

  # Pin groups of the layout's own map
  # A mark at every pin, so that a group shows as a bar along its edge, and
  # the group's name beside its middle
  set die_x1 [expr {[[$block getDieArea] xMax] / double($unit)}]
  set die_y1 [expr {[[$block getDieArea] yMax] / double($unit)}]
  set inset 8.0
  set spans [dict create]
  set map [open $::env(PIN_MAP) r]
  while {[gets $map line] >= 0} {
    set fields [split $line ,]
    if {[lindex $fields 0] ne "pin"} {
      continue
    }
    lassign $fields - - group side - x y
    switch $side {
      west {set x $inset}
      east {set x [expr {$die_x1 - $inset}]}
      south {set y $inset}
      north {set y [expr {$die_y1 - $inset}]}
    }
    add_label -position [list $x $y] -anchor center -color orange -size 9 "\u25a0"
    dict lappend spans $group [list $side $x $y]
  }
  close $map
  dict for {group marks} $spans {
    lassign [lindex $marks 0] side x0 y0
    lassign [lindex $marks end] - x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    # Names of the short groups in the southwest corner stand further in
    set offset [expr {[llength $marks] < 4 ? 80.0 : 16.0}]
    switch $side {
      west {set anchor "left center"; set x [expr {$x + $offset}]}
      east {set anchor "right center"; set x [expr {$x - $offset}]}
      south {set anchor "bottom center"; set y [expr {$y + $offset}]}
      north {set anchor "top center"; set y [expr {$y - $offset}]}
    }
    if {$side eq "south" && [llength $marks] < 4} {
      set anchor "bottom left"
      set x 0.0
    }
    add_label -position [list $x $y] -anchor $anchor -color orange -size 10 $group
  }

  # Legend below the die, two rows of four
  set die [$block getDieArea]
  set left [expr {[$die xMin] / double($unit)}]
  set bottom [expr {[$die yMin] / double($unit)}]
  set right [expr {[$die xMax] / double($unit)}]
  set top [expr {[$die yMax] / double($unit)}]
  set width [expr {$right - $left}]
  set strip [expr {($top - $bottom) * 0.12}]
  set column 0
  foreach entry $units {
    lassign $entry label colour
    set x [expr {$left + $width * [lindex {0.02 0.18 0.42 0.60} [expr {$column % 4}]]}]
    set y [expr {$bottom - $strip * ($column < 4 ? 0.3 : 0.75)}]
    add_label -position [list $x $y] -anchor "left center" -color $colour -size 12 $label
    incr column
  }

  add_label -position [list [expr {$left + $width * 0.78}] [expr {$bottom - $strip * 0.3}]] \
    -anchor "left center" -color white -size 12 "x spare group"
  add_label -position [list [expr {$left + $width * 0.78}] [expr {$bottom - $strip * 0.75}]] \
    -anchor "left center" -color white -size 12 "R revision pairs"

  set margin [expr {$width * 0.01}]
  save_image -width $::env(WIDTH) \
    -area [list [expr {$left - $margin}] [expr {$bottom - $strip}] [expr {$right + $margin}] [expr {$top + $margin}]] \
    -display_option {{Misc/Instances/Names} false} \
    $image
}
set image [file normalize $::env(IMAGE)]
file delete $image
gui::show draw false
if {![file exists $image]} {
  error "no picture written to $image"
}
