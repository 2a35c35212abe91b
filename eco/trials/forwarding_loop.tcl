# Scratch trial: a gate of bank 5's forwarding loop (write_data to write_data),
# where the estimated cost of the detour (0.97 ns) comes within 0.04 ns of the
# path's slack
set metal_top_layer Metal4
set metal_changes {
  {bank5_loop_nand2 rebuild {_115085_/Y spare_readout_3_nand2/Y} {
    {spare_readout_3_nand2 A @_115085_/A}
    {spare_readout_3_nand2 B @_115085_/B}
    {spare_readout_3_nand2 Y @_115085_/Y}
    {_115085_ Y {}}
  }}
}
set metal_released_nets {}
set metal_planned_nets 4
