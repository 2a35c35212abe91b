# Fill, supply connections and the final database, DEF and netlists
source [file dirname [info script]]/corners.tcl

set ::clock_tree_built 1
load_corner_stage eco $place_sdc
file mkdir $flow_dir/final

# Fill
# Decap cells break the kit's rule M1.b, so the rows get plain fill alone.
filler_placement $fill_cells
check_placement

# Supplies of every cell, fill included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set loose 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$loose > 0} {
  error "$loose supply pins are on no net"
}

save_stage final

# The GDS stream reads the same LEF views
set lef_list [open $flow_dir/final/lef_files.txt w]
puts $lef_list [join [concat [list $tech_lef] $cell_lefs] "\n"]
close $lef_list
write_def $flow_dir/final/$top.def
extract_corners $flow_dir/final/parasitics $flow_dir/final/$top.def 0
write_verilog -remove_cells $fill_cells $flow_dir/final/$top.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $flow_dir/final/$top.power.v

# Pin map as the final layout holds it
source [file dirname [info script]]/pin_map.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
write_pin_map $flow_dir/final/pin_map.csv [layout_pin_map_records]
