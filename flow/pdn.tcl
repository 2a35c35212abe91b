# Power grid: Metal1 rails, TopMetal1 straps, Metal5 over the macros
source [file dirname [info script]]/common.tcl

load_stage scan_swap

# Supplies
# Both macro supplies VDD! and VDDARRAY! go to VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core_grid -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core_grid -layer $rail_layer -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer $strap_layer -width $strap_width \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core_grid -layers [list $rail_layer $strap_layer]

# Macro grid
# The macros' supply pins run upright on Metal4, so Metal5 stripes cross
# them and carry the supply up to the straps.
define_pdn_grid -name macro_grid -macro -cells $macro_master -voltage_domains CORE
add_pdn_stripe -grid macro_grid -layer $macro_strap_layer -width $macro_strap_width \
  -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid macro_grid -layers [list Metal4 $macro_strap_layer]
add_pdn_connect -grid macro_grid -layers [list $macro_strap_layer $strap_layer]

pdngen

save_stage pdn
