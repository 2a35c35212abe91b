# Hand-off views of the final layout at one corner in one mode
source [file dirname [info script]]/settings.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff

# One corner a session
# With both corners loaded, the fast model would take the slow corner's
# clock-to-output and hide hold misses at the chip.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db $::env(FLOW_DIR)/final/final.odb

# Constraints without driving cells
# A driving cell on the clock port would count into every arc of the model.
set source [open $::env(SDC) r]
set sdc_file $handoff/views_${mode}_$corner.sdc
set sdc [open $sdc_file w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $sdc $line
  }
}
close $source
close $sdc
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
file delete $sdc_file

# Parasitics of the final stage's extraction, the corner's capacitance scale
# in the C_UNIT line
set spef $handoff/${top}_$corner.spef
if {$mode eq "func"} {
  file copy -force $::env(FLOW_DIR)/final/parasitics/$corner.spef $spef
}
read_spef $spef

# Timing model
write_timing_model -library_name ${top}_${mode}_$corner $handoff/${top}_${mode}_$corner.lib

# Abstract and netlists, once
# Physical-only cells are fill, decap, taps, end caps and antenna diodes.
if {$mode eq "func" && $corner eq "slow"} {
  write_abstract_lef $handoff/$top.lef

  set physical_cells {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set type [$master getType]
      if {$type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [string match ENDCAP* $type]} {
        lappend physical_cells [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_cells $handoff/$top.v
  write_verilog -include_pwr_gnd $handoff/$top.physical.v
}
