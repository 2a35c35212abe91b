# Metal rehearsal: checks of the spliced layout, its database, netlists and
# extraction

source [file dirname [info script]]/../flow/corners.tcl

set ::clock_tree_built 1
read_corner_views
read_def $flow_dir/final/$top.def
read_sdc $place_sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Routing checks of the whole layout
set markers [router_markers $flow_dir/final/drc.rpt]
set antennas [check_antennas -report_file [file normalize $flow_dir/final/antenna.rpt]]
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
set checks [open $flow_dir/final/eco.rpt w]
puts $checks "router markers: $markers"
puts $checks "unrouted nets: $unrouted"
puts $checks "antenna violations: $antennas"
close $checks

save_stage final
set lef_list [open $flow_dir/final/lef_files.txt w]
puts $lef_list [join [concat [list $tech_lef] $cell_lefs] "\n"]
close $lef_list
write_verilog -remove_cells $fill_cells $flow_dir/final/$top.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $flow_dir/final/$top.power.v
extract_corners $flow_dir/final/parasitics $flow_dir/final/$top.def 0
