# Shared steps of the stage scripts
source [file dirname [info script]]/settings.tcl
source $::env(LAYOUT_HOOKS)
source [file dirname [info script]]/parasitics.tcl

set flow_dir $::env(FLOW_DIR)
set place_sdc $::env(SDC)

proc read_views {} {
  global tech_lef cell_lefs slow_libs
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach lib $slow_libs {
    read_liberty $lib
  }
}

proc load_stage {stage} {
  global flow_dir dont_use_cells place_sdc
  read_views
  read_db $flow_dir/$stage/$stage.odb
  read_sdc $place_sdc
  set_dont_use $dont_use_cells
}

proc save_stage {stage} {
  global flow_dir
  file mkdir $flow_dir/$stage
  write_db $flow_dir/$stage/$stage.odb
}
