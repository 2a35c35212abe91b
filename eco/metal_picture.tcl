# Picture of the metal rehearsal: the nets whose wiring changed, the spares
# that now serve and the old gates, over the layout without its wires

source [file dirname [info script]]/../flow/settings.tcl
source $::env(METAL_PLAN)
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set names [open $::env(ROUTED_NETS) r]
set routed [split [string trim [read $names]] "\n"]
close $names

# The viewer highlights only in a GUI session, which runs offscreen here.
proc draw {} {
  global block unit routed metal_changes
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
      gui::set_display_controls "Layers/[$layer getName]" visible false
    }
  }
  gui::set_display_controls "Blockages/Placement" visible false
  foreach name $routed {
    gui::highlight_net $name 0
  }

  # Each change's spares in one colour, its old gate in another, and its name
  foreach change $metal_changes {
    lassign $change name kind through edits
    set cells {}
    foreach edit $edits {
      lappend cells [string map {[ \\[ ] \\]} [lindex $edit 0]]
    }
    foreach cell [lsort -unique $cells] {
      gui::highlight_inst $cell [expr {[string match spare_* $cell] ? 1 : 3}]
    }
    set box [[$block findInst [lindex $cells 0]] getBBox]
    set east [expr {[$box xMin] > [[$block getDieArea] xMax] / 2}]
    set x [expr {($east ? [$box xMin] : [$box xMax]) / double($unit) + ($east ? -20 : 20)}]
    add_label -position [list $x [expr {[$box yMax] / double($unit) + 20}]] \
      -anchor [expr {$east ? "bottom right" : "bottom left"}] -color white -size 14 $name
  }
  save_image -width $::env(WIDTH) -display_option {{Misc/Instances/Names} false} $::env(IMAGE)
}
set image [file normalize $::env(IMAGE)]
file delete $image
gui::show draw false
if {![file exists $image]} {
  error "no picture written to $image"
}
