# Scratch trial: the logic gate farthest from any spare, a buffer 591.5 um from
# its nearest group, rebuilt from that group's two inverters in series
set metal_top_layer Metal4
set metal_changes {
  {farthest_buffer rebuild {rebuffer23019/X spare_crossbar_1_inv_1/Y} {
    {spare_crossbar_1_inv_0 A @rebuffer23019/A}
    {spare_crossbar_1_inv_0 Y +metal_trial_buffer_middle}
    {spare_crossbar_1_inv_1 A +metal_trial_buffer_middle}
    {spare_crossbar_1_inv_1 Y @rebuffer23019/X}
    {rebuffer23019 X {}}
  }}
}
set metal_released_nets {}
set metal_planned_nets 4
