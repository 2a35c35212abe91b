# Extraction of a DEF: nominal SPEF, then one copy a corner with its capacitance scale
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/parasitics.tcl

set folder $::env(SPEF_DIR)
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(DEF)

# Vias as the technology LEF gives them
set cuts [lef_cut_resistance]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "CUT"} {
    continue
  }
  if {![dict exists $cuts [$layer getName]]} {
    error "cut layer [$layer getName] has no resistance in $tech_lef"
  }
  $layer setResistance [dict get $cuts [$layer getName]]
  puts "cut [$layer getName]: [$layer getResistance] ohm"
}

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rc_rules
write_spef $folder/nominal.spef

# Corner copies
# The sign-off reads one nominal extraction with the capacitance scaled in
# the SPEF header, resistance unscaled.
dict for {corner scale} $capacitance_scale {
  set copy $folder/$corner.spef
  exec sed "0,/^\\*C_UNIT 1 PF\$/s//*C_UNIT $scale PF/" $folder/nominal.spef > $copy
  set header [open $copy r]
  set found 0
  for {set line 0} {$line < 30 && [gets $header text] >= 0} {incr line} {
    if {$text eq "*C_UNIT $scale PF"} {
      set found 1
    }
  }
  close $header
  if {!$found} {
    error "$copy: no C_UNIT line with the scale $scale"
  }
  puts "corner $corner: capacitance times $scale in $copy"
}
