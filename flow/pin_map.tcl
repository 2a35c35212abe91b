# Pin map from the fixed objects of the floorplan
#
# Groups, their order and pitches are those of the floorplan document,
# section Pins. Every place comes from the die, the track grids and the
# placed macros, so the map moves only when the floorplan does.

proc bus_bits {bus first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

set pin_groups [list \
  reset west 8 [list core_rst_n half_rst_n quarter_rst_n] \
  samples_low west 8 [concat [bus_bits smp_data 0 31] smp_slot0 smp_valid] \
  samples_high west 8 [bus_bits smp_data 32 63] \
  clock south 8 [list core_clk scan_clk] \
  encoder_test south 8 [concat [bus_bits enc_angle 0 31] [bus_bits enc_radius 0 23] \
    enc_valid quarter_phase test_mode scan_en [bus_bits scan_in 0 15] [bus_bits scan_out 0 15]] \
  axi north 8 [concat \
    [bus_bits axi_awaddr 0 11] axi_awvalid axi_awready \
    [bus_bits axi_wdata 0 31] [bus_bits axi_wstrb 0 3] axi_wvalid axi_wready \
    [bus_bits axi_bresp 0 1] axi_bvalid axi_bready \
    [bus_bits axi_araddr 0 11] axi_arvalid axi_arready \
    [bus_bits axi_rdata 0 31] [bus_bits axi_rresp 0 1] axi_rvalid axi_rready \
    half_phase] \
  swath east 9 [concat [bus_bits swath_data 0 127] swath_valid swath_ready swath_last swath_window_end]]

# Pin shape: 0.2 um along the edge, 0.72 um into the die
set pin_width 0.2
set pin_depth 0.72

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Track coordinates of a side's pin layer, in um
proc side_tracks {side} {
  global block pin_layer_horizontal pin_layer_vertical
  if {$side in {west east}} {
    set layer [[[ord::get_db] getTech] findLayer $pin_layer_horizontal]
    set grid [$block findTrackGrid $layer]
    set coordinates [$grid getGridY]
  } else {
    set layer [[[ord::get_db] getTech] findLayer $pin_layer_vertical]
    set grid [$block findTrackGrid $layer]
    set coordinates [$grid getGridX]
  }
  set tracks {}
  foreach coordinate $coordinates {
    lappend tracks [um $coordinate]
  }
  return [lsort -real $tracks]
}

proc track_at_or_above {tracks value} {
  foreach track $tracks {
    if {$track >= $value - 1e-6} {
      return $track
    }
  }
  error "no track at or above $value"
}

proc nearest_track {tracks value} {
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $value) < abs($best - $value) - 1e-6} {
      set best $track
    }
  }
  return $best
}

# Fixed objects: die, macros with halos
proc pin_map_objects {} {
  global block macro_master pin_corner_length
  set die [$block getDieArea]
  set objects [dict create \
    die_x1 [um [$die xMax]] die_y1 [um [$die yMax]] corner $pin_corner_length]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
      continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      error "macro [$inst getName] has no halo"
    }
    set outline [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] \
      [um [$halo xMin]]]
    if {[regexp {g_delay\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
      dict set objects delay$index $outline
    } elseif {[regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
      dict set objects bank$index $outline
    }
  }
  foreach name {delay0 delay1 delay2 delay3 bank0 bank1 bank2 bank3 bank4 bank5 bank6 bank7} {
    if {![dict exists $objects $name]} {
      error "pin map: no placed macro for $name"
    }
  }

  # Delay-line channels between the halos of each pair
  lassign [dict get $objects delay1] - - - d1_top halo
  lassign [dict get $objects delay0] - d0_bottom
  lassign [dict get $objects delay3] - - - d3_top
  lassign [dict get $objects delay2] - d2_bottom
  lassign [dict get $objects delay1] - d1_bottom
  dict set objects lower_channel [list [expr {$d1_top + $halo}] [expr {$d0_bottom - $halo}]]
  dict set objects upper_channel [list [expr {$d3_top + $halo}] [expr {$d2_bottom - $halo}]]
  dict set objects below_d1 [expr {$d1_bottom - $halo}]

  # Delay-line column's east edge and the bank block
  set column_east 0.0
  foreach index {0 1 2 3} {
    set column_east [expr {max($column_east, [lindex [dict get $objects delay$index] 2])}]
  }
  set bank_x0 1e9
  set bank_y0 1e9
  set bank_y1 0.0
  foreach index {0 1 2 3 4 5 6 7} {
    lassign [dict get $objects bank$index] x0 y0 - y1
    set bank_x0 [expr {min($bank_x0, $x0)}]
    set bank_y0 [expr {min($bank_y0, $y0)}]
    set bank_y1 [expr {max($bank_y1, $y1)}]
  }
  dict set objects column_east $column_east
  dict set objects bank_west [expr {$bank_x0 - $halo}]
  dict set objects bank_extent [list $bank_y0 $bank_y1]
  return $objects
}

# Stretch of each group and the coordinate of its first pin
proc group_place {name count pitch objects tracks} {
  set span [expr {($count - 1) * $pitch}]
  set corner [dict get $objects corner]
  switch $name {
    reset {
      set stretch [list 0.0 [dict get $objects below_d1]]
      set first [track_at_or_above $tracks $corner]
    }
    samples_low - samples_high {
      set stretch [dict get $objects [expr {$name eq "samples_low" ? "lower_channel" : "upper_channel"}]]
      lassign $stretch low high
      set first [nearest_track $tracks [expr {($low + $high - $span) / 2.0}]]
    }
    clock {
      set stretch [list 0.0 $corner]
      set first [nearest_track $tracks [expr {($corner - $span) / 2.0}]]
    }
    encoder_test {
      set stretch [list $corner [dict get $objects die_x1]]
      set first [track_at_or_above $tracks [expr {$corner + $pitch}]]
    }
    axi {
      set stretch [list [dict get $objects column_east] [dict get $objects bank_west]]
      set first [track_at_or_above $tracks [dict get $objects column_east]]
    }
    swath {
      set stretch [dict get $objects bank_extent]
      lassign $stretch low high
      set first [nearest_track $tracks [expr {($low + $high - $span) / 2.0}]]
    }
    default {
      error "pin map: no place rule for group $name"
    }
  }
  lassign $stretch low high
  if {$first < $low - 1e-6 || $first + $span > $high + 1e-6} {
    error [format "pin map: group %s (%.3f to %.3f) leaves its stretch %.3f to %.3f" \
      $name $first [expr {$first + $span}] $low $high]
  }
  return [list $low $high $first]
}

# Map records: groups, the gap between the sample groups, pins
proc pin_map_records {} {
  global pin_groups pin_width pin_depth pin_layer_horizontal pin_layer_vertical
  set objects [pin_map_objects]
  set die_x1 [dict get $objects die_x1]
  set die_y1 [dict get $objects die_y1]
  set group_lines {}
  set pin_lines {}
  set ends [dict create]
  foreach {name side tracks_per_pin ports} $pin_groups {
    set tracks [side_tracks $side]
    set step [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set pitch [expr {$tracks_per_pin * $step}]
    set count [llength $ports]
    lassign [group_place $name $count $pitch $objects $tracks] low high first
    set layer [expr {$side in {west east} ? $pin_layer_horizontal : $pin_layer_vertical}]
    lappend group_lines [format "group,%s,%s,%s,%.3f,%.3f,%.3f,%d" $name $side $layer $low $high $pitch $count]
    set index 0
    foreach port $ports {
      set along [expr {$first + $index * $pitch}]
      switch $side {
        west {set place [list [expr {$pin_depth / 2}] $along $pin_depth $pin_width]}
        east {set place [list [expr {$die_x1 - $pin_depth / 2}] $along $pin_depth $pin_width]}
        south {set place [list $along [expr {$pin_depth / 2}] $pin_width $pin_depth]}
        north {set place [list $along [expr {$die_y1 - $pin_depth / 2}] $pin_width $pin_depth]}
      }
      lappend pin_lines [format "pin,%s,%s,%s,%s,%.3f,%.3f,%.3f,%.3f" $port $name $side $layer {*}$place]
      incr index
    }
    dict set ends $name [list $first [expr {$first + ($count - 1) * $pitch}]]
  }
  set gap [expr {[lindex [dict get $ends samples_high] 0] - [lindex [dict get $ends samples_low] 1]}]
  set gap_line [format "gap,samples_low,samples_high,%.3f" $gap]
  return [concat $group_lines [list $gap_line] $pin_lines]
}

proc write_pin_map {path records} {
  set file [open $path w]
  puts $file "# Pin map of nzara_dil"
  puts $file "# Generated by flow/pin_map.tcl; make pin-map copies the floorplan's map over flow/pin_map.csv"
  puts $file "# group,name,side,layer,low,high,pitch,count"
  puts $file "# gap,first group,second group,distance"
  puts $file "# pin,port,group,side,layer,x,y,width,height (centre and size in um)"
  foreach record $records {
    puts $file $record
  }
  close $file
}

# Committed map: pin records by port
proc read_pin_map {path} {
  set pins [dict create]
  set file [open $path r]
  while {[gets $file line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line ,]
    switch [lindex $fields 0] {
      group - gap {}
      pin {
        if {[llength $fields] != 9} {
          error "pin map $path: bad pin record: $line"
        }
        dict set pins [lindex $fields 1] [lrange $fields 4 8]
      }
      default {
        error "pin map $path: unknown record: $line"
      }
    }
  }
  close $file
  return $pins
}

# Map of the pins as the layout holds them, in the committed map's format
proc layout_pin_map_records {} {
  global block
  set records {}
  foreach record [pin_map_records] {
    if {[lindex [split $record ,] 0] ne "pin"} {
      lappend records $record
    }
  }
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] \
          [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}] [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}] \
          [expr {[um [$box xMax]] - [um [$box xMin]]}] [expr {[um [$box yMax]] - [um [$box yMin]]}]]
      }
    }
    lappend pins [list [$bterm getName] $shapes]
  }
  set groups [dict create]
  foreach record [pin_map_records] {
    set fields [split $record ,]
    if {[lindex $fields 0] eq "pin"} {
      dict set groups [lindex $fields 1] [lrange $fields 2 3]
    }
  }
  set mapped {}
  set unmapped {}
  foreach pin $pins {
    lassign $pin name shapes
    if {[llength $shapes] != 1} {
      lappend unmapped [format "pin,%s,none,none,%d shapes,0,0,0,0" $name [llength $shapes]]
      continue
    }
    lassign [lindex $shapes 0] layer x y width height
    if {[dict exists $groups $name]} {
      lassign [dict get $groups $name] group side
    } else {
      set group none
      set side none
    }
    lappend mapped [list $name [format "pin,%s,%s,%s,%s,%.3f,%.3f,%.3f,%.3f" $name $group $side $layer $x $y $width $height]]
  }

  # Same pin order as the generated map, pins outside it last
  set order [dict create]
  set index 0
  foreach record [pin_map_records] {
    set fields [split $record ,]
    if {[lindex $fields 0] eq "pin"} {
      dict set order [lindex $fields 1] $index
      incr index
    }
  }
  set sorted {}
  foreach entry $mapped {
    set name [lindex $entry 0]
    set key [expr {[dict exists $order $name] ? [dict get $order $name] : 100000}]
    lappend sorted [list $key $name [lindex $entry 1]]
  }
  foreach entry [lsort -integer -index 0 [lsort -index 1 $sorted]] {
    lappend records [lindex $entry 2]
  }
  return [concat $records [lsort $unmapped]]
}
