# Floorplan, scan, spare and revision check of a placed or final design (DEF), against the flow settings
source [file dirname [info script]]/../flow/settings.tcl

set def_file $::env(DEF)
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc note {message} {
  puts "  $message"
}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_def $def_file
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Utilization, reported only until the final layout
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller] && ![string match *decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
puts [format "utilization: %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

# Macros, halos and pin edges
puts "macros:"
if {[llength $macros] != 12} {
  fail "[llength $macros] macros, expected 12"
}

proc pin_edge {inst} {
  set box [$inst getBBox]
  set x0 0; set y0 0; set x1 0; set y1 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set pin [$iterm getBBox]
    set x0 [expr {$x0 + [$pin xMin] - [$box xMin]}]
    set x1 [expr {$x1 + [$box xMax] - [$pin xMax]}]
    set y0 [expr {$y0 + [$pin yMin] - [$box yMin]}]
    set y1 [expr {$y1 + [$box yMax] - [$pin yMax]}]
  }
  set distances [list west $x0 east $x1 south $y0 north $y1]
  return [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
}

proc overlap_x {a b} {
  expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin]) > 0}
}

array set facing {north south south north east west west east}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set edge [pin_edge $inst]
  set channel [expr {[string match *g_delay* $name] ? $delay_channel : $bank_channel}]

  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    fail "$name has no halo"
  } else {
    foreach side {xMin yMin xMax yMax} {
      if {[um [$halo $side]] < $macro_halo - 0.001} {
        fail "$name halo $side [um [$halo $side]] um, less than $macro_halo"
      }
    }
  }

  if {$edge ni {north south}} {
    fail "$name has its pins on the $edge edge"
    continue
  }
  set nearest ""
  set gap 1e30
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {![overlap_x $box $other_box]} {
      continue
    }
    if {$edge eq "south" && [$other_box yMax] <= [$box yMin]} {
      set distance [um [expr {[$box yMin] - [$other_box yMax]}]]
    } elseif {$edge eq "north" && [$other_box yMin] >= [$box yMax]} {
      set distance [um [expr {[$other_box yMin] - [$box yMax]}]]
    } else {
      continue
    }
    if {$distance < $gap} {
      set gap $distance
      set nearest $other
    }
  }
  if {$nearest eq ""} {
    fail "$name faces no macro across its pin edge ($edge)"
    continue
  }
  set back [pin_edge $nearest]
  note [format "%-36s %-3s pins %-5s channel %6.1f um to %s" \
    [string map {\\ {}} $name] [$inst getOrient] $edge $gap [string map {\\ {}} [$nearest getName]]]
  if {$gap < $channel - 0.5} {
    fail "$name pin edge ($edge) faces a gap of $gap um, less than the channel of $channel um"
  }
  if {$back ne $facing($edge)} {
    fail "$name and [$nearest getName] do not face each other across their channel"
  }
}

# Pins by side
proc side_of {bterm} {
  global die
  set box [$bterm getBBox]
  set distances [list \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  return [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
}

puts "pins:"
set corner [expr {round($pin_corner_length * $dbu)}]
set groups [list west $pins_west southwest $pins_southwest south $pins_south north $pins_north east $pins_east]
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  foreach {side patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $side
        break
      }
    }
    if {$expected ne ""} {
      break
    }
  }
  if {$expected eq ""} {
    fail "port $name belongs to no side"
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [llength [$bterm getBPins]] == 0} {
    fail "port $name is not placed"
    continue
  }
  set side [side_of $bterm]
  set box [$bterm getBBox]
  if {$expected eq "southwest"} {
    set ok [expr {($side eq "south" && [$box xMax] - [$die xMin] <= $corner)
      || ($side eq "west" && [$box yMax] - [$die yMin] <= $corner)}]
  } else {
    set ok [expr {$side eq $expected}]
  }
  if {!$ok} {
    fail "port $name on the $side side, expected $expected"
  }
  incr checked
}
note "$checked ports on their sides"

# Routing layers
puts "layers:"
if {$max_signal_layer ne "Metal5"} {
  fail "signals may reach $max_signal_layer, not Metal5 at most"
}
set high_signal 0
set top_shapes 0
set section ""
set supply_pin 0
set channel [open $def_file r]
while {[gets $channel line] >= 0} {
  if {[regexp {^(SPECIALNETS|NETS|PINS|VIAS|BLOCKAGES|COMPONENTS|NONDEFAULTRULES)\s} $line -> section]} {
    continue
  }
  if {[regexp {^END (\w+)} $line]} {
    set section ""
    continue
  }
  # Track grids and the clock tree's rule name every layer, TopMetal2 too, and draw nothing
  if {[regexp {^TRACKS} $line] || $section eq "NONDEFAULTRULES"} {
    continue
  }
  if {[regexp {\m(TopMetal2|TopVia2)\M} $line]} {
    incr top_shapes
  }
  if {$section eq "PINS" && [regexp {^\s*- } $line]} {
    set supply_pin 0
  }
  if {$section eq "PINS" && [regexp {\+ USE (POWER|GROUND)} $line]} {
    set supply_pin 1
  }
  if {$section in {NETS PINS} && !$supply_pin && [regexp {\m(TopMetal1|TopMetal2|TopVia1|TopVia2)\M} $line]} {
    incr high_signal
  }
}
close $channel
note "max signal layer $max_signal_layer"
if {$high_signal > 0} {
  fail "$high_signal signal wire or pin lines above Metal5"
}
if {$top_shapes > 0} {
  fail "$top_shapes lines with TopMetal2 shapes"
}

# Scan chains
puts "scan:"
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set plain 0
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  if {[$master findMTerm SCD] ne "NULL"} {
    lappend flops $inst
  } elseif {[$master findMTerm GCLK] eq "NULL"} {
    incr plain
  }
}
if {$plain > 0} {
  fail "$plain registers are no scan flops"
}

# Domains: the set of functional clocks that reach each flop
foreach clock $scan_domains {
  foreach cell [all_registers -clock $clock -cells] {
    lappend clocks_of([[sta::sta_to_db_inst $cell] getName]) $clock
  }
}

# Buffers and inverters that repair puts on scan nets
proc repeater_kind {inst} {
  set master [$inst getMaster]
  if {[$master isSequential]} {
    return ""
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  if {$inputs != 1 || $outputs != 1} {
    return ""
  }
  if {[regexp {_(buf|dlygate)} [$master getName]]} {
    return buffer
  }
  if {[regexp {_inv_} [$master getName]]} {
    return inverter
  }
  return ""
}

# The scan inputs and ports that a net leads to, each with its inversion
proc scan_loads {net {inverted 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [repeater_kind $inst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found [list flop $inst $inverted]
    } elseif {$kind ne ""} {
      set flip [expr {$kind eq "inverter" ? !$inverted : $inverted}]
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$out getNet] $flip]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName] $inverted]
    }
  }
  return $found
}

set scan_inputs 0
foreach bterm [$block getBTerms] {
  if {[string match "$scan_in_port\\\[*" [$bterm getName]]} {
    incr scan_inputs
  }
}
if {$scan_chain_count != 16 || $scan_inputs != $scan_chain_count} {
  fail "$scan_inputs scan inputs and $scan_chain_count chains in the settings, expected 16 of each"
}

set stitched 0
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set in_bterm [$block findBTerm "$scan_in_port\[$index\]"]
  if {$in_bterm eq "NULL" || [$in_bterm getNet] eq "NULL"} {
    fail "chain $index: no net on $scan_in_port\[$index\]"
    continue
  }
  set net [$in_bterm getNet]
  set length 0
  set signatures {}
  set last ""
  set end ""
  while {1} {
    set next ""
    foreach load [scan_loads $net] {
      lassign $load kind item inverted
      if {$inverted} {
        fail "chain $index: inverted after $length flops"
      }
      if {$kind eq "port" && [string match "$scan_out_port*" $item]} {
        set end $item
      } elseif {$kind eq "flop"} {
        set next $item
      }
    }
    if {$end ne "" || $next eq ""} {
      break
    }
    if {[info exists seen([$next getName])]} {
      fail "chain $index: [$next getName] is met twice"
      break
    }
    set seen([$next getName]) $index
    incr length
    set name [$next getName]
    lappend signatures [expr {[info exists clocks_of($name)] ? [lsort $clocks_of($name)] : "none"}]
    set last $next
    set net [[$next findITerm Q] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  set domains [lsort -unique $signatures]
  if {$end ne "$scan_out_port\[$index\]"} {
    fail "chain $index: ends after $length flops without reaching $scan_out_port\[$index\]"
  }
  if {[llength $domains] != 1 || $domains eq "none"} {
    fail "chain $index: crosses clock domains ([join $domains {, }])"
  }
  if {$last ne "" && [string match $sync_first_stage [$last getName]]} {
    fail "chain $index: ends on the synchronizer first stage [$last getName]"
  }
  note [format "chain %2d  %-28s %6d flops" $index [join [lindex $domains 0] +] $length]
  incr stitched $length
}
if {$stitched != [llength $flops]} {
  fail "chains hold $stitched of [llength $flops] scan flops"
}

# Clock gates and scan flops take scan_en, through repeaters
set off_enable 0
foreach inst [$block getInsts] {
  set pin [$inst findITerm SCE]
  if {$pin eq "NULL"} {
    continue
  }
  set net [$pin getNet]
  set inverted 0
  while {$net ne "NULL" && $net ne $scan_enable} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set kind [expr {$driver eq "" ? "" : [repeater_kind $driver]}]
    set net NULL
    if {$kind eq ""} {
      break
    }
    if {$kind eq "inverter"} {
      set inverted [expr {!$inverted}]
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  if {$net eq "NULL" || $inverted} {
    incr off_enable
  }
}
if {$off_enable > 0} {
  fail "$off_enable scan enables do not come from $scan_enable_port"
}

# Spare groups
# Instances are spare_<region>_<n>_<member>, and tie nets are named after
# their tie cells.
puts "spares:"
set spare_members {
  inv_0 sg13g2_inv_1 inv_1 sg13g2_inv_1 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1
  xor2 sg13g2_xor2_1 xnor2 sg13g2_xnor2_1 mux2 sg13g2_mux2_1 a21oi sg13g2_a21oi_1
  o21ai sg13g2_o21ai_1 tie_0 sg13g2_tielo tie_1 sg13g2_tielo tie_2 sg13g2_tielo
}
set fixed_status {FIRM LOCKED}
set groups {}
set spare_cells 0
set tie_nets 0
set tied_inputs 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  incr spare_cells
  if {![regexp {^spare_([a-z]+[0-9]*)_([0-9]+)_(.+)$} $name -> region index member]
      || ![dict exists $spare_members $member]} {
    fail "spare cell $name has no group name and member of a group"
    continue
  }
  set group spare_${region}_$index
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $spare_members $member]} {
    fail "$name is $master, expected [dict get $spare_members $member]"
  }
  if {[dict exists $groups $group $member]} {
    fail "$name is met twice"
  }
  dict set groups $group $member $inst
  if {[$inst getPlacementStatus] ni $fixed_status} {
    fail "$name is [$inst getPlacementStatus], not FIXED"
  }

  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[string match tie_* $member]} {
      set tie_net [regsub {_tie_([0-2])$} $name {_low_\1}]
      if {$net eq "NULL" || [$net getName] ne $tie_net} {
        fail "$name drives [expr {$net eq "NULL" ? "no net" : [$net getName]}], not its tie net $tie_net"
      }
    } elseif {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        fail "spare output $name $pin is connected to [$net getName]"
      }
    } elseif {$net eq "NULL" || ![regexp "^${group}_low_\[0-2\]\$" [$net getName]]} {
      fail "spare input $name $pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not a tie net of $group"
    } else {
      incr tied_inputs
    }
  }
}

# Each tie net: its own tie-low cell and at most 8 spare inputs of its group
foreach net [$block getNets] {
  set name [$net getName]
  if {![regexp {^(spare_[a-z]+[0-9]*_[0-9]+)_low_[0-2]$} $name -> group]} {
    continue
  }
  incr tie_nets
  set loads 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      if {[$inst getName] ne [regsub {_low_([0-2])$} $name {_tie_\1}] || $pin ne "L_LO"} {
        fail "tie net $name is driven by [$inst getName] $pin"
      }
    } elseif {![string match ${group}_* [$inst getName]]} {
      fail "tie net $name reaches [$inst getName] $pin outside its group"
    } else {
      incr loads
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    fail "tie net $name reaches a port"
  }
  if {$loads > 8} {
    fail "tie net $name holds $loads inputs, over 8"
  }
}

set by_region {}
dict for {group members} $groups {
  regexp {^spare_(.+)_[0-9]+$} $group -> region
  dict incr by_region $region
  foreach member [dict keys $spare_members] {
    if {![dict exists $members $member]} {
      fail "$group has no ${group}_$member"
    }
  }
}
foreach region [lsort -unique [concat [dict keys $by_region] [dict keys $spare_groups_by_region]]] {
  set found [expr {[dict exists $by_region $region] ? [dict get $by_region $region] : 0}]
  set expected [expr {[dict exists $spare_groups_by_region $region] ? [dict get $spare_groups_by_region $region] : 0}]
  if {$found != $expected} {
    fail "region $region holds $found spare groups, expected $expected"
  }
}
if {[dict size $groups] != $spare_group_count} {
  fail "[dict size $groups] spare groups, expected $spare_group_count"
}
note "[dict size $groups] groups in [dict size $by_region] regions"

# Revision pairs
# One cell of each pair drives its bit of the revision field, the other
# waits unloaded beside it for a metal-only fix.
puts "revision:"
set pairs 0
for {set bit 0} {$bit < 8} {incr bit} {
  set cells {}
  set driving {}
  foreach kind {low high} master {sg13g2_tielo sg13g2_tiehi} {
    set name "u_axi_regs.g_metal\\\[$bit\\\].u_tie.u_$kind"
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "revision bit $bit has no $kind cell"
      continue
    }
    lappend cells $inst
    if {[[$inst getMaster] getName] ne $master} {
      fail "revision bit $bit $kind cell is [[$inst getMaster] getName], expected $master"
    }
    if {[$inst getPlacementStatus] ni $fixed_status} {
      fail "revision bit $bit $kind cell is [$inst getPlacementStatus], not FIXED"
    }
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        foreach load [$net getITerms] {
          incr loads [$load isInputSignal]
        }
        incr loads [llength [$net getBTerms]]
      }
    }
    if {$loads > 0} {
      lappend driving $kind
    }
  }
  if {[llength $cells] != 2} {
    continue
  }
  if {[llength $driving] != 1} {
    fail "revision bit $bit is driven by [llength $driving] cells of its pair, expected one"
  }
  lassign [lmap inst $cells {$inst getBBox}] low high
  set gap [expr {max([$high xMin] - [$low xMax], [$low xMin] - [$high xMax])}]
  set width [expr {min([$low dx], [$high dx])}]
  set side [expr {[$low yMin] == [$high yMin] && [[lindex $cells 0] getOrient] eq [[lindex $cells 1] getOrient]}]
  if {!$side || $gap < 0 || $gap > $width} {
    fail [format "revision bit %d: its cells stand %.2f um apart in x and %.2f um in y, not side by side" \
      $bit [um $gap] [um [expr {[$high yMin] - [$low yMin]}]]]
  }
  note [format "bit %d  %-4s drives  low at %8.2f %8.2f  high at %8.2f %8.2f" $bit [join $driving /] \
    [um [$low xMin]] [um [$low yMin]] [um [$high xMin]] [um [$high yMin]]]
  incr pairs
}
puts "spares and revision: [dict size $groups] groups ($spare_cells cells, $tie_nets tie nets, $tied_inputs inputs tied) in [dict size $by_region] regions, $pairs revision pairs"

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: pass"
