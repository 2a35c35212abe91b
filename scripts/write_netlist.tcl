# Verilog netlist of a layout checkpoint, for gate-level simulation
set checkpoint build/flow/place/place.odb
if {[info exists ::env(CHECKPOINT)]} {
  set checkpoint $::env(CHECKPOINT)
}
set netlist build/tests/netlist/nzara_dil.v
if {[info exists ::env(NETLIST)]} {
  set netlist $::env(NETLIST)
}

read_db $checkpoint
file mkdir [file dirname $netlist]
write_verilog $netlist
