# Parasitics as the sign-off reads them
set parasitics_scripts [file dirname [file normalize [info script]]]

# Via resistance of the technology LEF, in ohms a cut
proc lef_cut_resistance {} {
  global tech_lef
  set lef [open $tech_lef r]
  set layer ""
  set cut 0
  set cuts {}
  foreach line [split [read $lef] "\n"] {
    set line [string trim $line]
    if {[regexp {^LAYER\s+(\S+)\s*(;?)\s*$} $line -> name end]} {
      set layer [expr {$end eq "" ? $name : ""}]
      set cut 0
    } elseif {$layer ne "" && [regexp {^TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set cuts $layer $ohms
    }
  }
  close $lef
  if {[dict size $cuts] == 0} {
    error "no cut layer with a resistance in $tech_lef"
  }
  return $cuts
}

# Wire values of the estimates
# The platform's RC script gives nominal capacitance and 2 ohm a via cut.
# Each corner takes the sign-off's capacitance scale and every cut the
# technology LEF's resistance. The kit's Liberty counts resistance in kohm.
# A session without corners takes the slow corner's values.
proc set_signoff_wire_values {{corner_list {}}} {
  global capacitance_scale
  set script_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  source $script_file
  set script [open $script_file r]
  set layers {}
  set wires {}
  foreach line [split [read $script] "\n"] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer ohms farads]} {
      lappend layers $layer $ohms $farads
    } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind ohms farads]} {
      lappend wires $kind $ohms $farads
    }
  }
  close $script
  if {[llength $layers] == 0 || [llength $wires] != 6} {
    error "layer and wire values not found in $script_file"
  }

  set cuts [lef_cut_resistance]
  set targets [expr {[llength $corner_list] ? $corner_list : {""}}]
  foreach corner $targets {
    set scale [dict get $capacitance_scale [expr {$corner eq "" ? "slow" : $corner}]]
    set option [expr {$corner eq "" ? {} : [list -corner $corner]}]
    foreach {layer ohms farads} $layers {
      set_layer_rc -layer $layer {*}$option -resistance $ohms -capacitance [expr {$farads * $scale}]
    }
    foreach {kind ohms farads} $wires {
      set_wire_rc -$kind {*}$option -resistance $ohms -capacitance [expr {$farads * $scale}]
    }
    dict for {layer ohms} $cuts {
      set_layer_rc -via $layer {*}$option -resistance [expr {$ohms / 1000.0}]
    }
  }
}

# Extraction of a layout, read back at each corner of the session
# The open extractor writes the nominal SPEF and a copy for every corner
# with its capacitance scale (see extract.tcl).
proc extract_corners {folder {def ""} {read 1}} {
  global top corners parasitics_scripts
  file mkdir $folder
  if {$def eq ""} {
    set def $folder/$top.def
    write_def $def
  }
  exec env DEF=$def SPEF_DIR=$folder {*}$::env(EXTRACTION) $parasitics_scripts/extract.tcl \
    > $folder/extract.log 2>@1
  if {[file tail $def] eq "$top.def" && [file dirname $def] eq $folder} {
    file delete $def
  }
  if {$read} {
    foreach corner $corners {
      read_parasitics $corner $folder/$corner.spef
    }
  }
}

# A corner's SPEF, then the constraints again
# The port budgets count from the clock's mean arrival at the registers,
# which the SDC takes when it is read, so it is read again on the new wires.
proc read_parasitics {corner file} {
  global place_sdc
  read_spef -corner $corner $file
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    read_sdc $place_sdc
    set_propagated_clock [all_clocks]
  }
}
