# Synthesis of nzara_dil for the slow corner
set top $::env(TOP)
set out $::env(SYNTH_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count $::env(THREADS)

# Libraries
read_liberty \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef \
  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

# Cells left to the layout or barred
# Scan flops come from the layout's swap, and every clock gate is the scan
# gate sg13g2_slgcp_1 that the RTL instantiates.
set_dont_use -quiet {
  sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp sg13g2_IOPad* sg13g2_Filler*
  sg13g2_sighold sg13g2_lgcp_1 sg13g2_sdf*
}

# Sources
set files {}
set list [open $::env(RTL_FILES) r]
foreach line [split [read $list] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend files $::env(REPO)/$line
  }
}
close $list
# SPOTS, when given, overrides the RTL's default through its define
set defines {}
if {[info exists ::env(SPOTS)] && $::env(SPOTS) ne ""} {
  lappend defines -define NZARA_SPOTS=$::env(SPOTS)
  puts "SPOTS = $::env(SPOTS)"
}
read_rtl -top $top {*}$defines {*}$files

# Registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_sdc -read_dir $::env(SDC_DIR) $::env(SDC)

# Clock gates stay, also those that are always enabled
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
puts "clock gates kept: [llength $gates]"
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

# The revision field's tie pairs stay, the unloaded cell of each pair too
set ties [get_cells -hierarchical -filter "ref_name =~ sg13g2_tie*" *]
puts "revision tie cells kept: [llength $ties]"
if {[llength $ties] != 16} {
  error "expected 16 revision tie cells, found [llength $ties]"
}
set_dont_touch $ties

synthesize -stages $out/stages

write_netlist -flat $out/$top.v
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage -flat > $out/cell_usage.txt
write_register_record -flat $out/registers.tsv
write_reference $out/reference.v
