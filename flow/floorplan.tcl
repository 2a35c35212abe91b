# Floorplan: die, rows, tracks, macros, halos and pins
source [file dirname [info script]]/common.tcl

read_views
read_verilog $::env(NETLIST)
link_design $top
read_sdc $place_sdc

# Die and rows
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}

# Grid of places
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set row_site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$row_site getWidth]) / $dbu}]
set row_height [expr {double([$row_site getHeight]) / $dbu}]
set master [[ord::get_db] findMaster $macro_master]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]

proc snap {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc snap_up {value origin step} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

# Delay lines in the west, two facing pairs
# All signal pins of the macro lie on Metal2 along its bottom edge in R0, so
# the upper macro of each pair is R0 and the lower one MX, and both pin edges
# face the channel between them.
set x_delay $core_x0
set y_d1 [snap [expr {$core_y0 + $delay_column_bottom}] $core_y0 $row_height]
set y_d0 [snap_up [expr {$y_d1 + $macro_height + $delay_channel}] $core_y0 $row_height]
set y_d3 [snap_up [expr {$y_d0 + $macro_height + $pair_gap}] $core_y0 $row_height]
set y_d2 [snap_up [expr {$y_d3 + $macro_height + $delay_channel}] $core_y0 $row_height]
set delay_places [dict create \
  0 [list $x_delay $y_d0 R0] 1 [list $x_delay $y_d1 MX] \
  2 [list $x_delay $y_d2 R0] 3 [list $x_delay $y_d3 MX]]

# Swath banks in the northeast, four facing pairs in two columns
set x_right [snap [expr {$core_x1 - $readout_strip - $macro_width}] $core_x0 $site_width]
set x_left [snap [expr {$x_right - $bank_column_gap - $macro_width}] $core_x0 $site_width]
set y_s6 [snap [expr {$core_y1 - $macro_height}] $core_y0 $row_height]
set y_s4 [snap [expr {$y_s6 - $bank_channel - $macro_height}] $core_y0 $row_height]
set y_s2 [snap [expr {$y_s4 - $pair_gap - $macro_height}] $core_y0 $row_height]
set y_s0 [snap [expr {$y_s2 - $bank_channel - $macro_height}] $core_y0 $row_height]
set bank_places [dict create \
  6 [list $x_left $y_s6 R0] 7 [list $x_right $y_s6 R0] \
  4 [list $x_left $y_s4 MX] 5 [list $x_right $y_s4 MX] \
  2 [list $x_left $y_s2 R0] 3 [list $x_right $y_s2 R0] \
  0 [list $x_left $y_s0 MX] 1 [list $x_right $y_s0 MX]]

# Macros by master and name
set halo [expr {round($macro_halo * $dbu)}]
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set name [$inst getName]
  if {[regexp {g_delay\\?\[(\d+)\\?\]} $name -> index]} {
    set place [dict get $delay_places $index]
  } elseif {[regexp {g_bank\\?\[(\d+)\\?\]} $name -> index]} {
    set place [dict get $bank_places $index]
  } else {
    error "macro $name belongs to no delay line or swath bank"
  }
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
  puts [format "macro %-36s %-2s at %8.2f %8.2f" $name $orientation $x $y]
  incr placed
}
if {$placed != 12} {
  error "found $placed macros of $macro_master, expected 12"
}

# The kit needs no tap cells, so the short rows that cutting leaves beside a
# macro are of no harm.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pin map
# The generator's map goes into the build folder. Pins are placed from the
# committed map, so a floorplan change that moves the generated map is
# caught by the pin check rather than carried into the layout.
source [file dirname [info script]]/pin_map.tcl
file mkdir $flow_dir/floorplan
write_pin_map $flow_dir/floorplan/pin_map.csv [pin_map_records]

set committed_map [file join [file dirname [info script]] pin_map.csv]
if {![file exists $committed_map]} {
  error "no committed pin map $committed_map: run make pin-map"
}
set map_pins [read_pin_map $committed_map]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $map_pins $name]} {
    error "port $name has no place in the committed pin map"
  }
  lassign [dict get $map_pins $name] layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  dict unset map_pins $name
}
if {[dict size $map_pins] > 0} {
  error "the committed pin map names ports that the netlist lacks: [dict keys $map_pins]"
}

save_stage floorplan
