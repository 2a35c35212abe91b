# Spare cell groups and revision tie pairs

# Members of a spare group by row, left to right, each with the tie net
# that holds its inputs low. The tie nets take 8, 8 and 3 inputs, and no
# cell's inputs are split over two of them. Both rows are 14.88 um wide.
set spare_lower_row {
  {inv_0 sg13g2_inv_1 0} {inv_1 sg13g2_inv_1 0} {tie_0 sg13g2_tielo 0}
  {nand2 sg13g2_nand2_1 0} {nor2 sg13g2_nor2_1 0} {xor2 sg13g2_xor2_1 0}
  {o21ai sg13g2_o21ai_1 2}
}
set spare_upper_row {
  {xnor2 sg13g2_xnor2_1 1} {tie_1 sg13g2_tielo 1} {mux2 sg13g2_mux2_1 1}
  {a21oi sg13g2_a21oi_1 1} {tie_2 sg13g2_tielo 2}
}
set spare_tie_loads 8
set revision_bits 8
set revision_prefix u_axi_regs.g_metal

# Unit of a flat instance or net name: u_name, or g_name[i].u_name
proc spare_unit_of {name} {
  set parts [split [string map {\\ {}} $name] .]
  if {[llength $parts] < 2} {
    return ""
  }
  set path {}
  foreach part [lrange $parts 0 end-1] {
    lappend path $part
    if {![string match g_* $part]} {
      break
    }
  }
  return [join $path .]
}

# Units of all standard cells
# Synthesis names registers and hand-placed cells only. Every other cell
# joins the unit that it feeds, by breadth-first search from the named
# cells and nets, and failing that the unit that feeds it. Nets of more
# than 64 loads (resets, scan enable) would spread one unit over all.
proc spare_cell_units {block} {
  set wide_net 64
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    set name [$inst getName]
    set unit_of($name) [spare_unit_of $name]
    set inputs($name) {}
    set outputs($name) {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend outputs($name) [$net getId]
        if {$unit_of($name) eq ""} {
          set unit_of($name) [spare_unit_of [$net getName]]
        }
      } elseif {[$iterm isInputSignal]} {
        lappend inputs($name) [$net getId]
      }
    }
    lappend cells $name
  }
  foreach name $cells {
    foreach id $inputs($name) {
      lappend readers($id) $name
    }
    foreach id $outputs($name) {
      lappend drivers($id) $name
    }
  }

  foreach {side across} {inputs drivers outputs readers} {
    set queue {}
    foreach name $cells {
      if {$unit_of($name) ne ""} {
        lappend queue $name
      }
    }
    while {[llength $queue]} {
      set next {}
      foreach name $queue {
        foreach id [set ${side}($name)] {
          if {![info exists readers($id)] || [llength $readers($id)] > $wide_net
              || ![info exists ${across}($id)]} {
            continue
          }
          foreach other [set ${across}($id)] {
            if {$unit_of($other) eq ""} {
              set unit_of($other) $unit_of($name)
              lappend next $other
            }
          }
        }
      }
      set queue $next
    }
  }
  return [array get unit_of]
}

# Side of a macro that its signal pins face
proc spare_pin_edge {inst} {
  set box [$inst getBBox]
  set south 0
  set north 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set pin [$iterm getBBox]
    incr south [expr {[$pin yMin] - [$box yMin]}]
    incr north [expr {[$box yMax] - [$pin yMax]}]
  }
  return [expr {$south <= $north ? "south" : "north"}]
}

# Macro pairs that face each other across a channel, as index pairs with
# the channel's box
proc spare_macro_channels {block pattern} {
  set macros {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] isBlock] && [regexp "^${pattern}\\\[(\\d+)\\\]" $name -> index]} {
      lappend macros [list $index $inst]
    }
  }
  set channels {}
  foreach entry $macros {
    lassign $entry index inst
    set box [$inst getBBox]
    set edge [spare_pin_edge $inst]
    set nearest ""
    set gap 0
    foreach other $macros {
      set other_box [[lindex $other 1] getBBox]
      if {[lindex $other 0] == $index
          || min([$box xMax], [$other_box xMax]) <= max([$box xMin], [$other_box xMin])} {
        continue
      }
      if {$edge eq "south" && [$other_box yMax] <= [$box yMin]} {
        set distance [expr {[$box yMin] - [$other_box yMax]}]
      } elseif {$edge eq "north" && [$other_box yMin] >= [$box yMax]} {
        set distance [expr {[$other_box yMin] - [$box yMax]}]
      } else {
        continue
      }
      if {$nearest eq "" || $distance < $gap} {
        set nearest $other
        set gap $distance
      }
    }
    if {$nearest eq ""} {
      error "spare cells: macro [$inst getName] faces no other macro"
    }
    set pair [lsort -integer [list $index [lindex $nearest 0]]]
    set other_box [[lindex $nearest 1] getBBox]
    set channel [list \
      [expr {max([$box xMin], [$other_box xMin])}] \
      [expr {min([$box yMax], [$other_box yMax])}] \
      [expr {min([$box xMax], [$other_box xMax])}] \
      [expr {max([$box yMin], [$other_box yMin])}]]
    dict set channels $pair $channel
  }
  return $channels
}

# Unit regions: cells, area and places of each
proc spare_regions {block} {
  set dbu [$block getDbUnitsPerMicron]
  set delay_channels [spare_macro_channels $block g_delay]
  set bank_channels [spare_macro_channels $block g_bank]
  set channel_of_engine {}
  dict for {pair channel} $bank_channels {
    foreach index $pair {
      dict set channel_of_engine $index bank[join $pair {}]
    }
  }

  set regions {}
  foreach pair [dict keys $delay_channels] {
    dict set regions delay[join $pair {}] {}
  }
  for {set lane 0} {$lane < 16} {incr lane} {
    dict set regions lane$lane {}
  }
  dict set regions geometry {}
  dict set regions crossbar {}
  foreach pair [lsort [dict keys $bank_channels]] {
    dict set regions bank[join $pair {}] {}
  }
  foreach region {readout registers clock} {
    dict set regions $region {}
  }

  array set unit_of [spare_cell_units $block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists unit_of($name)]} {
      continue
    }
    set unit $unit_of($name)
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    switch -regexp -matchvar match -- $unit {
      {^g_lane\[(\d+)\]\.u_lane$} { set region lane[lindex $match 1] }
      {^(u_geometry|u_rotation_fixup|u_outside_counter)$} { set region geometry }
      {^(u_serializer|u_crossbar)$} { set region crossbar }
      {^g_bank\[(\d+)\]\.u_merge_engine$} {
        set region [dict get $channel_of_engine [lindex $match 1]]
      }
      {^u_readout$} { set region readout }
      {^u_axi_regs$} { set region registers }
      {^u_clock_reset$} { set region clock }
      {^u_deinterleaver$} {
        # The channel nearest in y
        set region ""
        set best 0
        dict for {pair channel} $delay_channels {
          set distance [expr {abs($y - ([lindex $channel 1] + [lindex $channel 3]) / 2)}]
          if {$region eq "" || $distance < $best} {
            set region delay[join $pair {}]
            set best $distance
          }
        }
      }
      default { continue }
    }
    set area [expr {double([$box dx]) * [$box dy] / $dbu / $dbu}]
    dict lappend regions $region [list $x $y $area [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  dict for {region cells} $regions {
    if {[llength $cells] == 0} {
      error "spare cells: region $region holds no cells"
    }
  }
  return $regions
}

# Groups of each region, in proportion to its area, at least one each
proc spare_group_split {regions total} {
  set areas {}
  set sum 0.0
  dict for {region cells} $regions {
    set area 0.0
    foreach cell $cells {
      set area [expr {$area + [lindex $cell 2]}]
    }
    dict set areas $region $area
    set sum [expr {$sum + $area}]
  }
  set split {}
  set given 0
  set remainders {}
  dict for {region area} $areas {
    set share [expr {$total * $area / $sum}]
    set count [expr {max(1, int(floor($share)))}]
    dict set split $region $count
    incr given $count
    lappend remainders [list $region [expr {$share - floor($share)}]]
  }
  foreach pair [lsort -real -decreasing -index 1 $remainders] {
    if {$given >= $total} {
      break
    }
    dict incr split [lindex $pair 0]
    incr given
  }
  if {$given != $total} {
    error "spare cells: cannot share $total groups over [dict size $regions] regions"
  }
  return $split
}

# Free places
# A footprint must lie on the sites of its rows and keep two sites clear of
# macros, halos, blockages, fixed cells and supply shapes on Metal1 other
# than the rails, so that no one-site gap is left beside it.
proc spare_free_space_init {block} {
  global spare_rows spare_blocked spare_offsets spare_row_height spare_site_width
  set spare_rows {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set site [$row getSite]
    set spare_site_width [$site getWidth]
    set spare_row_height [$site getHeight]
    set end [expr {$x + [$row getSiteCount] * [$row getSpacing]}]
    dict lappend spare_rows $y [list $x $end [$row getOrient]]
  }

  set spare_blocked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      lappend spare_blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lappend spare_blocked [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend spare_blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set rail_band [expr {$spare_row_height / 8}]
  set row_bottom [lindex [lsort -integer [dict keys $spare_rows]] 0]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          set layer [expr {$via eq "NULL" ? [[$box getTechVia] getBottomLayer] : [$via getBottomLayer]}]
        } else {
          set layer [$box getTechLayer]
        }
        if {[$layer getName] ne "Metal1"} {
          continue
        }
        set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set boundary [expr {$row_bottom + round(($middle - $row_bottom) / $spare_row_height) * $spare_row_height}]
        if {[$box yMin] >= $boundary - $rail_band && [$box yMax] <= $boundary + $rail_band} {
          continue
        }
        lappend spare_blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  # Offsets of the search, nearest first: up to 80 rows and 400 um away
  set spare_offsets {}
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {int(400.0 * $dbu / $spare_site_width / 2)}]
  for {set rows -80} {$rows <= 80} {incr rows} {
    for {set steps -$reach} {$steps <= $reach} {incr steps} {
      set dx [expr {2 * $steps * $spare_site_width}]
      set dy [expr {$rows * $spare_row_height}]
      lappend spare_offsets [list $rows [expr {2 * $steps}] [expr {hypot($dx, $dy)}]]
    }
  }
  set spare_offsets [lsort -real -index 2 $spare_offsets]
}

proc spare_row_covers {y left right} {
  global spare_rows spare_site_width
  if {![dict exists $spare_rows $y]} {
    return ""
  }
  foreach segment [dict get $spare_rows $y] {
    lassign $segment x0 x1 orient
    if {$left >= $x0 && $right <= $x1 && ($left - $x0) % $spare_site_width == 0} {
      return $orient
    }
  }
  return ""
}

proc spare_is_free {x0 y0 x1 y1} {
  global spare_blocked
  foreach box $spare_blocked {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 0
    }
  }
  return 1
}

# Lower left corner and row orientations of the nearest free footprint of
# width sites and height rows around the centre x, y
proc spare_find_place {x y width rows} {
  global spare_rows spare_offsets spare_row_height spare_site_width
  set ys [lsort -integer [dict keys $spare_rows]]
  set first_y [lindex $ys 0]
  set first_x [lindex [lindex [dict get $spare_rows $first_y] 0] 0]
  set clear [expr {2 * $spare_site_width}]
  set span [expr {$width * $spare_site_width}]
  set base_row [expr {round(double($y - $first_y) / $spare_row_height - $rows / 2.0)}]
  set base_site [expr {round(double($x - $first_x - $span / 2) / $spare_site_width)}]
  foreach offset $spare_offsets {
    lassign $offset row_step site_step
    set left [expr {$first_x + ($base_site + $site_step) * $spare_site_width}]
    set bottom [expr {$first_y + ($base_row + $row_step) * $spare_row_height}]
    set right [expr {$left + $span}]
    set orients {}
    for {set row 0} {$row < $rows} {incr row} {
      set orient [spare_row_covers [expr {$bottom + $row * $spare_row_height}] \
        [expr {$left - $clear}] [expr {$right + $clear}]]
      if {$orient eq ""} {
        break
      }
      lappend orients $orient
    }
    if {[llength $orients] < $rows} {
      continue
    }
    set top [expr {$bottom + $rows * $spare_row_height}]
    if {[spare_is_free [expr {$left - $clear}] $bottom [expr {$right + $clear}] $top]} {
      return [list $left $bottom $orients]
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  error [format "spare cells: no free place of %d sites and %d rows near %.1f %.1f um" \
    $width $rows [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc spare_take {x0 y0 x1 y1} {
  global spare_blocked
  lappend spare_blocked [list $x0 $y0 $x1 $y1]
}

# Places a row of instances from x, fixed and under dont-touch. The
# database calls the DEF's FIXED status FIRM.
proc spare_place_row {instances x y orient} {
  foreach inst $instances {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    incr x [[$inst getMaster] getWidth]
  }
  return $x
}

proc spare_median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Revision pairs
# The pair of each bit stands at its loads in the read mux, low cell
# first, and both cells and both nets stay as they are, so a metal-only fix
# can move the bit to the other cell.
proc place_revision_pairs {block} {
  global revision_bits revision_prefix spare_site_width
  set places {}
  for {set bit 0} {$bit < $revision_bits} {incr bit} {
    set cells {}
    set driver ""
    set loads {}
    foreach kind {low high} {
      set name "$revision_prefix\\\[$bit\\\].u_tie.u_$kind"
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "spare cells: no revision cell $name"
      }
      lappend cells $inst
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set net [$iterm getNet]
        set net_loads {}
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            lappend net_loads [$load getInst]
          }
        }
        if {[llength $net_loads] > 0} {
          if {$driver ne ""} {
            error "spare cells: both cells of revision bit $bit are loaded"
          }
          set driver $kind
          set loads $net_loads
        }
        $net setDoNotTouch 1
      }
    }
    if {$driver eq ""} {
      error "spare cells: revision bit $bit has no load"
    }
    set xs {}
    set ys {}
    foreach load $loads {
      set box [$load getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set width 0
    foreach inst $cells {
      incr width [[$inst getMaster] getWidth]
    }
    lassign [spare_find_place [spare_median $xs] [spare_median $ys] [expr {$width / $spare_site_width}] 1] \
      x y orients
    set end [spare_place_row $cells $x $y [lindex $orients 0]]
    spare_take $x $y $end [[[lindex $cells 0] getBBox] yMax]
    lappend places [list $bit $driver [lmap inst $cells {$inst getName}] $x $y [lindex $orients 0]]
  }
  return $places
}

# One spare group with its tie nets, at the footprint nearest x, y
proc spare_add_group {block prefix x y} {
  global spare_lower_row spare_upper_row spare_tie_loads spare_site_width
  set db [ord::get_db]
  set rows [list $spare_lower_row $spare_upper_row]
  set nets {}
  for {set k 0} {$k < 3} {incr k} {
    lappend nets [odb::dbNet_create $block ${prefix}_low_$k]
  }
  set row_cells {}
  set width 0
  foreach row $rows {
    set cells {}
    set row_width 0
    foreach member $row {
      lassign $member suffix master_name tie
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
      set net [lindex $nets $tie]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || ([$iterm isOutputSignal] && [string match tie_* $suffix])} {
          $iterm connect $net
        }
      }
      lappend cells $inst
      incr row_width [$master getWidth]
    }
    lappend row_cells $cells
    set width [expr {max($width, $row_width)}]
  }
  foreach net $nets {
    set loads 0
    foreach iterm [$net getITerms] {
      incr loads [$iterm isInputSignal]
    }
    if {$loads > $spare_tie_loads} {
      error "spare cells: [$net getName] holds $loads inputs"
    }
    $net setDoNotTouch 1
  }

  lassign [spare_find_place $x $y [expr {$width / $spare_site_width}] 2] left bottom orients
  set height [[[lindex [lindex $row_cells 0] 0] getMaster] getHeight]
  foreach cells $row_cells orient $orients {
    spare_place_row $cells $left $bottom $orient
    incr bottom $height
  }
  spare_take $left [expr {$bottom - 2 * $height}] [expr {$left + $width}] $bottom
  return [list $left [expr {$bottom - 2 * $height}]]
}

# Spare groups and revision pairs, placed and fixed after the first global
# placement, and the report of both
proc place_spare_cells {total expected report_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  spare_free_space_init $block

  # Regions and their groups
  set regions [spare_regions $block]
  set split [spare_group_split $regions $total]
  set mismatch {}
  foreach region [lsort -unique [concat [dict keys $split] [dict keys $expected]]] {
    set want [expr {[dict exists $expected $region] ? [dict get $expected $region] : 0}]
    set got [expr {[dict exists $split $region] ? [dict get $split $region] : 0}]
    if {$want != $got} {
      lappend mismatch "$region $got (settings $want)"
    }
  }

  set rpt [open $report_file w]
  puts $rpt "Spare groups by unit region, $total groups"
  puts $rpt ""
  puts $rpt [format "%-10s %7s %11s %6s   %s" region cells area_um2 groups "box of the cells (um)"]
  set total_area 0.0
  dict for {region cells} $regions {
    set area 0.0
    set x0 {}; set y0 {}; set x1 {}; set y1 {}
    foreach cell $cells {
      set area [expr {$area + [lindex $cell 2]}]
      lappend x0 [lindex $cell 3]
      lappend y0 [lindex $cell 4]
      lappend x1 [lindex $cell 5]
      lappend y1 [lindex $cell 6]
    }
    set total_area [expr {$total_area + $area}]
    set line [format "%-10s %7d %11.0f %6d   %.1f %.1f %.1f %.1f" $region [llength $cells] $area \
      [dict get $split $region] [expr {double([tcl::mathfunc::min {*}$x0]) / $dbu}] \
      [expr {double([tcl::mathfunc::min {*}$y0]) / $dbu}] [expr {double([tcl::mathfunc::max {*}$x1]) / $dbu}] \
      [expr {double([tcl::mathfunc::max {*}$y1]) / $dbu}]]
    puts $rpt $line
    puts "spare region $line"
  }
  puts $rpt [format "%-10s %7s %11.0f %6d" total "" $total_area $total]
  if {[llength $mismatch] > 0} {
    close $rpt
    error "spare cells: the split differs from spare_groups_by_region: [join $mismatch {, }]"
  }

  # Revision pairs first, at the read path
  set pairs [place_revision_pairs $block]

  # Groups at the median places of equal slices along each region's longer side
  set groups {}
  dict for {region cells} $regions {
    set count [dict get $split $region]
    # The longer side from the middle 80% of the cells, since a few cells
    # that the search gave to the unit may stand far off
    set spans {}
    foreach axis {0 1} {
      set values [lsort -integer [lmap cell $cells {lindex $cell $axis}]]
      set last [expr {[llength $values] - 1}]
      lappend spans [expr {[lindex $values [expr {$last * 9 / 10}]] - [lindex $values [expr {$last / 10}]]}]
    }
    set long_x [expr {[lindex $spans 0] >= [lindex $spans 1]}]
    set sorted [lsort -integer -index [expr {$long_x ? 0 : 1}] $cells]
    for {set index 0} {$index < $count} {incr index} {
      set first [expr {$index * [llength $sorted] / $count}]
      set last [expr {($index + 1) * [llength $sorted] / $count - 1}]
      set slice [lrange $sorted $first $last]
      set x [spare_median [lmap cell $slice {lindex $cell 0}]]
      set y [spare_median [lmap cell $slice {lindex $cell 1}]]
      set prefix spare_${region}_$index
      lassign [spare_add_group $block $prefix $x $y] left bottom
      lappend groups [list $prefix $region $x $y $left $bottom]
    }
  }

  # Supplies of the new cells
  global_connect
  set spare_area 0.0
  set spare_cells 0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] && ![string match "$::revision_prefix*" [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "spare cells: [$inst getName] [[$iterm getMTerm] getName] is on no supply net"
      }
    }
    if {[string match spare_* [$inst getName]]} {
      set master [$inst getMaster]
      set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      incr spare_cells
    }
  }

  puts $rpt ""
  puts $rpt "Groups: lower left corner of the two rows, and the slice's median place of cells (um)"
  puts $rpt ""
  puts $rpt [format "%-22s %-10s %9s %9s %9s %9s" group region x y target_x target_y]
  foreach group $groups {
    lassign $group prefix region x y left bottom
    puts $rpt [format "%-22s %-10s %9.2f %9.2f %9.1f %9.1f" $prefix $region \
      [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  puts $rpt ""
  puts $rpt [format "Spare cells: %d in %d groups, %.1f um2" $spare_cells [llength $groups] $spare_area]
  puts $rpt ""
  puts $rpt "Revision pairs: lower left corner of the pair, low cell first (um)"
  puts $rpt ""
  puts $rpt [format "%-4s %-7s %9s %9s %-6s %s" bit drives x y orient cells]
  foreach pair $pairs {
    lassign $pair bit driver names x y orient
    puts $rpt [format "%-4d %-7s %9.2f %9.2f %-6s %s" $bit $driver [expr {double($x) / $dbu}] \
      [expr {double($y) / $dbu}] $orient [string map {\\ {}} [join $names {, }]]]
  }
  close $rpt
  puts [format "spare cells: %d groups, %d cells, %.1f um2, %d revision pairs" \
    [llength $groups] $spare_cells $spare_area [llength $pairs]]
}
