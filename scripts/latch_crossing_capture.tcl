# Copy of a layout whose capture register on one crossing from core_clk to quarter_clk is a latch
source [file dirname [info script]]/../flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(DB)
read_sdc $::env(SDC)

# A flop that takes its D input from core_clk
set target ""
foreach path [find_timing_paths -from [get_clocks core_clk] -to [get_clocks quarter_clk] \
    -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
  set endpoint [get_property $path endpoint]
  if {[get_property $endpoint is_port] || [get_property $endpoint lib_pin_name] ne "D"} {
    continue
  }
  set instance [$endpoint instance]
  set pins [lsort [lmap pin [get_pins -of_objects $instance] {get_property $pin lib_pin_name}]]
  if {$pins eq {CLK D Q RESET_B SCD SCE}} {
    set target [get_full_name $instance]
    break
  }
}
if {$target eq ""} {
  error "no flop captures from core_clk on quarter_clk"
}

# Latch in its place
# The scan input is left open, which the clock report does not look at.
set block [ord::get_db_block]
set old [$block findInst $target]
set latch [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlhrq_1] "${target}_latch"]
foreach {from to} {D D CLK GATE RESET_B RESET_B Q Q} {
  set net [[$old findITerm $from] getNet]
  if {$net eq "NULL"} {
    error "$target/$from is not connected"
  }
  [$latch findITerm $to] connect $net
}
$latch setOrigin {*}[$old getOrigin]
$latch setPlacementStatus PLACED
odb::dbInst_destroy $old
puts "latch_crossing_capture: $target is now a latch"

write_db $::env(OUTPUT)
