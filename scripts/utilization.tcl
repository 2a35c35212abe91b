# Utilization of the routed layout: standard cells without fill, plus macros, over the core
source [file dirname [info script]]/../flow/settings.tcl

set target [expr {[info exists ::env(UTILIZATION_TARGET)] ? $::env(UTILIZATION_TARGET) : 62.0}]
set tolerance [expr {[info exists ::env(UTILIZATION_TOLERANCE)] ? $::env(UTILIZATION_TOLERANCE) : 2.0}]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set fill_area 0.0
set cells 0
set fills 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isFiller] || [string match sg13g2_fill_* [$master getName]]} {
    set fill_area [expr {$fill_area + $area}]
    incr fills
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

set report [open $::env(REPORT) w]
puts $report [format "%-24s %14s" item value]
puts $report [format "%-24s %14d" "standard cells" $cells]
puts $report [format "%-24s %14.0f" "cell area (um2)" $cell_area]
puts $report [format "%-24s %14.0f" "macro area (um2)" $macro_area]
puts $report [format "%-24s %14d" "fill cells" $fills]
puts $report [format "%-24s %14.0f" "fill area (um2)" $fill_area]
puts $report [format "%-24s %14.0f" "core area (um2)" $core_area]
puts $report [format "%-24s %13.2f%%" utilization $utilization]
puts $report [format "%-24s %10.1f +- %.1f%%" target $target $tolerance]
set verdict [expr {abs($utilization - $target) <= $tolerance ? "pass" : "FAIL"}]
puts $report "utilization: $verdict"
close $report

set text [open $::env(REPORT) r]
puts [read $text]
close $text
if {$verdict ne "pass"} {
  exit 1
}
