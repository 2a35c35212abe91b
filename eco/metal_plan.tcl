# Metal rehearsal on release 3.2's layout: the changes, chosen from the reach
# estimate before the run (runs/metal-1.rst)

# Changed nets are routed on Metal1 to Metal4. Routed up to Metal5, the merge
# engine's change cost 55 ps more and missed setup (runs/metal-1.rst).
set metal_top_layer Metal4

# Each change: name, kind, the output pin timed before and after, and its pin
# moves {instance pin target}. A target @INSTANCE/PIN is the net on that pin
# before any move, an empty one leaves the pin open.
set metal_changes {
  {lane13_xnor2 rebuild {_136430_/Y spare_lane13_1_xnor2/Y} {
    {spare_lane13_1_xnor2 A @_136430_/A}
    {spare_lane13_1_xnor2 B @_136430_/B}
    {spare_lane13_1_xnor2 Y @_136430_/Y}
    {_136430_ Y {}}
  }}
  {bank7_a21oi rebuild {_115352_/Y spare_bank57_1_a21oi/Y} {
    {spare_bank57_1_a21oi A1 @_115352_/A1}
    {spare_bank57_1_a21oi A2 @_115352_/A2}
    {spare_bank57_1_a21oi B1 @_115352_/B1}
    {spare_bank57_1_a21oi Y @_115352_/Y}
    {_115352_ Y {}}
  }}
  {readout_nand2 rebuild {_138364_/Y spare_readout_3_nand2/Y} {
    {spare_readout_3_nand2 A @_138364_/A}
    {spare_readout_3_nand2 B @_138364_/B}
    {spare_readout_3_nand2 Y @_138364_/Y}
    {_138364_ Y {}}
  }}
  {deinterleaver_o21ai rebuild {_085684_/Y spare_delay01_0_o21ai/Y} {
    {spare_delay01_0_o21ai A1 @_085684_/A1}
    {spare_delay01_0_o21ai A2 @_085684_/A2}
    {spare_delay01_0_o21ai B1 @_085684_/B1}
    {spare_delay01_0_o21ai Y @_085684_/Y}
    {_085684_ Y {}}
  }}
  {revision_bit7 tie {} {
    {u_axi_regs.g_metal[7].u_tie.u_high L_HI @u_axi_regs.g_metal[7].u_tie.u_low/L_LO}
    {u_axi_regs.g_metal[7].u_tie.u_low L_LO @u_axi_regs.g_metal[7].u_tie.u_high/L_HI}
  }}
}

# Held nets that the changes' routes may move
set metal_released_nets {
  {net12482 "covers the way into L_HI of the revision bit 7 tie-high"}
  {u_deinterleaver.g_buffer[0].g_spot[8].g_used.sample_q[3] "covers the way into A2 of spare_delay01_0_o21ai"}
}

# Nets whose wiring changes: the rebuilt gates' inputs and outputs, the four
# tie nets, the revision bit and the released nets. The tie-low's net of one
# pin, which the tie-high held before, has no wire either way.
set metal_planned_nets 21
