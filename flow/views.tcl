# Hand-off views of one corner: Liberty, SPEF and, at the slow corner, the LEF abstract
source [file dirname [info script]]/settings.tcl

set corner $::env(CORNER)
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff

# One corner a session
# With both corners loaded, the fast view would take the slow corner's
# clock-to-output and hide hold misses at the chip.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] {
  read_liberty $lib
}
read_db $::env(FLOW_DIR)/final/final.odb

# Constraints without driving cells
# A driving cell on the clock port would count into every arc of the model.
set source [open $::env(SDC) r]
set sdc [open $handoff/views_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $sdc $line
  }
}
close $source
close $sdc
set ::clock_tree_built 1
read_sdc $handoff/views_$corner.sdc
set_propagated_clock [all_clocks]
file delete $handoff/views_$corner.sdc

# Parasitics and timing model
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
extract_parasitics -ext_model_file $rc_rules
write_spef $handoff/${top}_$corner.spef
read_spef $handoff/${top}_$corner.spef
write_timing_model -library_name ${top}_$corner $handoff/${top}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef $handoff/$top.lef
}
