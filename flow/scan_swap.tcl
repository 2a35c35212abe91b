# Scan flops in place of plain ones, enables on scan_en
source [file dirname [info script]]/common.tcl

load_stage floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
  error "port $scan_enable_port has no net"
}

# Swap each flop for its scan twin under the same name
# The swap is our own and runs ahead of the power grid, as OpenROAD's
# scan_replace crashes on this kit once the grid is built.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_flop_map $master_name]} {
    continue
  }
  set name [$inst getName]
  set scan_master [$db findMaster [dict get $scan_flop_map $master_name]]
  set scan_inst [odb::dbInst_create $block $scan_master "${name}.scan_swap"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}
puts "scan swap: $swapped flops"

# Every register now a scan flop
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock]
      && [$master findMTerm SCE] eq "NULL" && [$master findMTerm GCLK] eq "NULL"} {
    puts "not a scan register: [$inst getName] ([$master getName])"
    incr plain
  }
}

# Clock gates take their test enable from scan_en
set gates 0
set loose 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  incr gates
  if {[[$inst findITerm SCE] getNet] ne $scan_enable} {
    puts "clock gate [$inst getName] has its SCE on [[[$inst findITerm SCE] getNet] getName]"
    incr loose
  }
}
puts "clock gates: $gates, $loose of them off scan_en"

if {$plain > 0 || $loose > 0} {
  error "scan swap left $plain plain registers and $loose clock gates off scan_en"
}

save_stage scan_swap
