# Metal rehearsal: rewire the planned pins on release 3.2's final layout and
# route only the nets that they change

source [file dirname [info script]]/../flow/settings.tcl
source $::env(METAL_PLAN)

set out_dir $::env(METAL_ROUTE_DIR)
# The kit Liberty's fanout limit, which the sign-off applies to every net
set fanout_limit 8
file mkdir $out_dir
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(START_DEF)
set block [ord::get_db_block]
set log [open $out_dir/metal_fix.rpt w]

# Escaped brackets stay escaped in the database's names
proc find_object {kind name} {
  global block
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  error "no $kind $name in the layout"
}

proc find_pin {inst_name pin_name} {
  set iterm [[find_object Inst $inst_name] findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "$inst_name has no pin $pin_name"
  }
  return $iterm
}

# Targets are read before any pin moves
# A target @INST/PIN is the net on that pin now, an empty one leaves the pin
# open, and +NAME is a new net.
set moves {}
foreach change $metal_changes {
  lassign $change name kind through edits
  foreach edit $edits {
    lassign $edit inst_name pin_name target
    set iterm [find_pin $inst_name $pin_name]
    if {[string index $target 0] eq "@"} {
      set slash [string last / $target]
      set source [find_pin [string range $target 1 [expr {$slash - 1}]] [string range $target [expr {$slash + 1}] end]]
      set net [$source getNet]
      if {$net eq "NULL"} {
        error "$name: $target is on no net"
      }
    } elseif {[string index $target 0] eq "+"} {
      set net_name [string range $target 1 end]
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
        puts $log "$name: new net $net_name"
      }
    } else {
      set net NULL
    }
    lappend moves [list $name $iterm $net]
  }
}

# Pin moves
set changed [dict create]
foreach move $moves {
  lassign $move name iterm net
  set old [$iterm getNet]
  set label "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {$old ne "NULL"} {
    dict set changed [$old getName] $old
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
    dict set changed [$net getName] $net
  }
  puts $log [format "%s: %s from %s to %s" $name $label \
    [expr {$old eq "NULL" ? "open" : [$old getName]}] [expr {$net eq "NULL" ? "open" : [$net getName]}]]
}

# A net left without pins is removed
set routed {}
dict for {net_name net} $changed {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    puts $log "net $net_name has no pins left and is removed"
    if {[$net getWire] ne "NULL"} {
      error "net $net_name had no pins but a wire"
    }
    odb::dbNet_destroy $net
    dict unset changed $net_name
  } else {
    lappend routed $net_name
  }
}

# Nets whose wiring the router changes: those with a wire now or with two
# pins or more after the moves
proc wiring_changes {net} {
  return [expr {[$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] > 1}]
}

# Nets whose wire covers every way into a changed pin are released
foreach item $metal_released_nets {
  lassign $item net_name reason
  set net [find_object Net $net_name]
  if {[dict exists $changed [$net getName]]} {
    error "released net $net_name is a changed net"
  }
  dict set changed [$net getName] $net
  lappend routed [$net getName]
  puts $log "released: [$net getName] ($reason)"
}
set routed [lsort $routed]
set rerouted 0
foreach net_name $routed {
  set net [$block findNet $net_name]
  set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
  if {$loads > $fanout_limit} {
    error "net $net_name has $loads loads after the moves, over the limit of $fanout_limit"
  }
  set rewired [wiring_changes $net]
  incr rerouted $rewired
  puts $log [format "  %-60s %2d loads%s" $net_name $loads [expr {$rewired ? "" : ", no wire before or after"}]]
}
puts $log "nets whose wiring changes: $rerouted (plan: $metal_planned_nets)"
if {$rerouted != $metal_planned_nets} {
  close $log
  error "the changes touch the wiring of $rerouted nets, the plan $metal_planned_nets"
}

# Hold every other wire
# The router never changes a special net, so each routed net that the
# changes leave alone becomes special, with its shapes as special wires.
set held {}
set held_shapes 0
set shape [odb::new_dbShape]
set shape_iterator [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special_wire [odb::dbSWire_create $net ROUTED]
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special_wire $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $special_wire [$shape getTechLayer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held $net
}
puts $log "held nets: [llength $held], shapes: $held_shapes"

# Changed nets start without wires
foreach net_name $routed {
  set net [$block findNet $net_name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Route
set_routing_layers -signal $min_signal_layer-$metal_top_layer
global_route -congestion_report_file [file normalize $out_dir/congestion.rpt]
detailed_route -bottom_routing_layer $detailed_bottom_layer -top_routing_layer $metal_top_layer \
  -output_drc [file normalize $out_dir/drc.rpt] -verbose 1

# Every changed net with two pins or more must have a wire
set unrouted 0
foreach net_name $routed {
  set net [$block findNet $net_name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    puts $log "unrouted: $net_name"
    incr unrouted
  }
}
puts $log "unrouted changed nets: $unrouted"
close $log

# The held wiring stays out of the session's DEF
# The splice takes every held net from the start DEF, and special wires of
# odd width cannot be written.
set names [open $out_dir/held_nets.txt w]
foreach net $held {
  foreach special_wire [$net getSWires] {
    odb::dbSWire_destroy $special_wire
  }
  $net clearSpecial
  puts $names [$net getName]
}
close $names
set names [open $out_dir/routed_nets.txt w]
puts $names [join $routed "\n"]
close $names
write_def $out_dir/scratch.def
if {$unrouted > 0} {
  error "$unrouted changed nets are not routed"
}
