Layout of release 3.1
=====================

Run ``route-7``: release 3.1's netlist (``REVISION`` 0x03010000) from
synthesis to GDS in release 3.0's outline, with every pin placed from the
committed map ``flow/pin_map.csv`` (floorplan document, section Pins) and
the pin placer no longer run. Each trial was a full ``make layout`` on 8
threads, about 6 minutes, so each was judged on its final layout. The spare
groups and revision pairs are those of release 3.0.

.. note:: The clock figures in this record (insertion, skew, crossing
   pairs) were taken at the flow's parasitics: nominal capacitance at both
   corners and 2 ohm per via cut, where the sign-off takes 1.12 and 0.88
   times the capacitance and the technology LEF's 20 ohm. On release 3.1
   these parasitics read the latest core register 0.17 ns earlier than the
   sign-off's do (``parasitics-1``).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Setup (ns)
     - Hold func (ns)
     - Hold shift (ns)
     - Cell area (mm2)
     - Utilization
   * - 1
     - the designed pin map, release 3.0's flow otherwise (commit ``120185b``)
     - +0.103
     - +0.058
     - +0.087
     - 2.221
     - 63.84%
   * - 2
     - each bank's read clock one buffer up its tree, ``close_toggle``'s trim guard 0.30 ns instead of 0.42
     - +0.072
     - +0.061
     - not kept
     - 2.225
     - 63.90%
   * - 3
     - trial 2 with the shift hold margin at the tree 0.03 ns instead of 0.05 (commit ``8292357``)
     - +0.028
     - +0.061
     - +0.088
     - 2.216
     - 63.75%
   * - 4
     - trial 3 without spare groups and revision pairs, to measure the headroom
     - -0.007
     - +0.089
     - +0.101
     - 2.201
     - 63.51%
   * - 5
     - read clocks moved only within the fanout limit, a full net's bank to the emptiest net of that level; the ECO mends slew and capacitance within 12% of their limits (commit ``952cee0``)
     - +0.104
     - +0.062
     - +0.089
     - 2.223
     - 63.87%
   * - 6
     - trial 5 with area recovery keeping 0.04 ns of setup instead of 0.07
     - +0.103
     - +0.062
     - +0.089
     - 2.213
     - 63.71%
   * - 7
     - a bank whose net above is full keeps its read clock on the leaf; the ECO mends the limits after its timing repair (commit ``9a0d97a``); the release layout
     - +0.082
     - +0.062
     - +0.091
     - 2.221
     - 63.83%

Setup is the worst functional slack at the slow corner and hold the worst at
the fast one, from the layout tool's final timing with extracted wires.
Trial 3 was built twice from its commit and gave the same DEF byte for
byte, so the flow repeats at a fixed thread count.

What each trial showed:

* Trial 3 went to a first release run (commit ``07169e5``, a clean
  ``make signoff``), which passed 29 checks and failed ``electrical``: two
  clock buffers drove nine loads each, since two banks' read clocks had
  moved onto the same net, and in both modes a net at the upper delay-line
  channel's mouth read 3.00 ns of slew against 2.51 ns, and the input
  buffer of ``smp_data[53]`` 306 fF against 300 fF. The layout tool had
  read the slew at 2.71 ns and the capacitance inside its limit; the
  sign-off reads the slow corner's capacitance 1.12 times the nominal
  extraction. Trial 5 moves a read clock only onto a net with room, and
  its ECO mends slew and capacitance within 12% of their limits on the
  routed layout; its partial sign-off passed ``electrical`` and ``slack``.
* Trial 6 failed the clock report: the net that trial 5 had chosen for
  bank 6's read clock, one of the full net's siblings, arrived 0.5 ns
  ahead of the core tree's mean, and the core tree's skew reached 0.69 ns
  against 0.6 ns. In trial 7 a bank whose net above is full keeps its read
  clock on the leaf, which left banks 6 and 7 there.
* The utilization moved between 63.71% and 63.90% over trials 1, 2, 3, 5,
  6 and 7, by the repair's choices more than by any change. Keeping 0.04 ns
  instead of 0.07 ns in the area recovery took 0.16 point off trial 5
  (trial 6), but the next trial came back to 63.83%.

Pin map
-------

All 402 signal pins stand where the committed map puts them, on the placed
and the final layout (``make check-pins``, ``make check-pins-final``), and
the map written from the final layout equals the committed one (the
sign-off's ``rebuilt`` check). Against the pins of release 3.0 every signal
pin moved along its side, and against release 2.1 all but
``swath_data[5]`` and ``swath_data[19]`` moved, which happen to keep their
places. Every pin stays on its side and layer.

``make check-pins-bad`` showed the check failing on its four broken copies:

.. code-block:: text

   FAIL: layout pin smp_data[3] on Metal3 at (0.360, 646.800) 0.720 x 0.200, map (0.360, 650.160) 0.720 x 0.200
   FAIL: swath: swath_data[7] stands 4.200 after swath_data[6], pitch 3.780
   FAIL: pin axi_wdata[5]: centre (761.760, 0.360) is not on the north edge
   FAIL: generated map record 1 differs: committed group,reset,west,Metal3,0.000,388.680,3.360,3, generated group,reset,west,Metal3,0.000,392.460,3.360,3

Spare groups
------------

Trial 4 measured the layout without spares at 63.51%. The 73 groups hold
876 cells of 8,212 um2, 0.13 point, so the measured headroom below 63.8%
takes them with 0.16 point to spare, about the spread that the repair adds
from one layout to the next. The count therefore stays at 73, with release
3.0's split over the 27 regions, which the placement computed again and
found unchanged. The release layout came out at 63.83%, within that spread
but 0.03 point over 63.8%; the band of 62 +- 2% is kept.

Setup by cause
--------------

Release 3.0 lost setup margin in two places, each read here at its cause.

At sign-off the worst path of release 3.0 ran from a bank SRAM's read data
into its merge engine (+0.151 ns). In trial 1 the path was:

.. code-block:: text

   2.890 ^ g_bank[2].u_bank_ram.u_macro/A_CLK
   9.811 ^ g_bank[2].u_bank_ram.u_macro/A_DOUT[21]   (6.921 ns from the clock, slow corner)
   9.811 ^ g_bank[2].u_merge_engine.merge_ram_data[21]$_DFF_PP0_/D
  10.412 ^ g_bank[2].u_merge_engine.merge_ram_data[21]$_DFF_PP0_/CLK
           0.245 slack (MET)

The capture register sits at the macro's read data pins, so the wire adds
nothing, and no spare group stands on the path. What costs the margin is
the clock: the macro's read clock arrived 0.48 ns after its capture
register's, at the leaf below the tree's mean. The tree script now moves
each bank's ``A_CLK`` one buffer up its tree (trial 2), which gives the
path the leaf's delay. ``A_CLK`` times only the read port, so the write
port's inputs and their hold stay on ``B_CLK``'s leaf. The read path went
from +0.245 to +0.408 ns in the layout tool (trial 3). A net one buffer up
takes the read clock only while it drives fewer than eight loads, so in the
release layout banks 0 to 5 moved and banks 6 and 7 kept their leaves, and
the worst read path is bank 7's at +0.317 ns.

In the layout tool release 3.0's worst path ran from the geometry unit to a
lane (+0.052 ns), and the spare groups among the lanes had cost about
0.08 ns there (``route-6``, trials 2 and 4). In this run, with the same
spare groups in every trial but trial 4, the group read +0.178, +0.173 and
+0.028 ns in trials 1 to 3 and +0.194 ns in trial 7. It moves by more than
the spares' 0.08 ns with the repair's choices, and no change to the spare
groups was made for it. The encoder pins now draw the geometry unit into
the southwest corner, and its paths to the far lanes are repaired like any
other. The sign-off of trial 3 read this group 0.23 ns better than the
layout tool (+0.261 against +0.028 ns), and in the release layout the
sign-off's worst setup path is no longer a lane path at all.

Interfaces and clocks against release 3.0
-----------------------------------------

From ``make path-groups`` on both final layouts (layout tool, extracted
wires; setup at the slow corner, hold at the fast one):

.. list-table::
   :header-rows: 1

   * - Path group
     - Release 3.0 (ns)
     - Release 3.1 (ns)
     - Worst path in release 3.1
   * - Samples in, setup
     - +1.897
     - +1.589
     - ``smp_data[56]`` to its deinterleaver register
   * - Encoder in, setup
     - +16.179
     - +16.501
     - ``enc_valid`` to ``u_geometry.angle_q[7]``
   * - AXI in, setup
     - +1.426
     - +1.240
     - ``axi_araddr[3]`` to ``u_axi_regs.rdata_q[8]``
   * - AXI out, setup
     - +6.021
     - +6.002
     - ``u_axi_regs.arready_q`` to ``axi_arready``
   * - Swath in, setup
     - +1.813
     - +2.039
     - ``swath_ready`` to ``u_readout.ready_seen``
   * - Swath out, setup
     - +2.814
     - +2.576
     - ``u_readout.swath_valid`` to its pin
   * - Phase outputs, setup
     - +1.386
     - +1.783
     - ``u_clock_reset.half_phase_q`` to ``half_phase``
   * - AXI in to the register file's clock gates, setup
     - +2.398
     - +2.070
     - ``axi_awvalid`` to ``g_spot[9].u_offset_v_gate``
   * - Bank read data to merge engine, setup
     - +0.163
     - +0.317
     - ``g_bank[7]`` ``A_DOUT[20]`` to ``merge_ram_data[20]``
   * - Geometry to lane, setup
     - +0.052
     - +0.194
     - ``u_geometry.cosine[6]`` to ``g_lane[14].u_lane.gained_core_q[1]``
   * - Samples in, hold
     - +0.134
     - +0.125
     - ``smp_data[21]`` to its deinterleaver register
   * - Encoder in, hold
     - +0.200
     - +0.195
     - ``enc_angle[22]`` to ``u_geometry.angle_q[10]``
   * - AXI in, hold
     - +0.168
     - +0.204
     - ``axi_awaddr[11]`` to ``u_axi_regs.write_address_q[11]``
   * - Swath out, hold
     - +0.119
     - +0.118
     - ``u_readout.swath_data[81]`` to its pin
   * - Into the delay-line SRAMs, hold
     - +0.089
     - +0.062
     - ``u_deinterleaver.beat_data_q[17]`` to ``g_delay[1]`` ``B_DIN[1]``
   * - Into the bank SRAMs, hold
     - +0.053
     - +0.063
     - ``g_bank[0].u_merge_engine.write_data[16]`` to ``B_DIN[16]``

The register stages behind the sample, encoder and swath pins moved with
their pins and kept their margins. The AXI inputs, which have no register
behind them, now enter from the west part of the north edge, and their
worst paths into the register file's clock gates lost 0.33 ns, with 2.07 ns
left. The worst AXI input path ends at the read data register, 0.19 ns
closer to its limit than in release 3.0.

From the clock report and the sign-off (slow corner unless named):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0
     - Release 3.1
   * - ``close_toggle``'s port skew in ``half_clk``, sign-off (limit 0.5 ns)
     - 0.458
     - 0.325
   * - Worst crossing pair, slow / fast (ns, limit 0.7)
     - 0.48 / 0.25
     - 0.48 / 0.15
   * - Skew of ``half_clk`` (ns, limit 0.6)
     - 0.57
     - 0.43
   * - Skew of ``core_clk`` (ns, limit 0.6)
     - 0.32
     - 0.44
   * - Core clock insertion, latest sink (ns, limit 3.0)
     - 2.82
     - 2.87

``close_toggle`` feeds the readout's clock gates across clocks. The tree
script moved it two levels up its tree (three in release 3.0), and its
estimate then put it 0.333 ns ahead of the half tree's mean. Release 3.0's
guard of 0.42 ns would have left it there, and the sign-off of trial 1 read
0.458 ns. The estimate had read 0.125 ns short, so the guard is now 0.30 ns
and one ``sg13g2_buf_1`` went in front of its clock pin:

.. code-block:: text

   Trim of moved launching registers, guard 0.30 ns, pair limit 0.62 ns
     u_axi_regs.close_toggle$_DFFE_PP0P_/CLK   0.333 ns ahead of the mean, worst pair 0.390 ns
     u_axi_regs.close_toggle$_DFFE_PP0P_/CLK: crossing_trim_024728 (sg13g2_buf_1) in front of its clock pin
     u_axi_regs.close_toggle$_DFFE_PP0P_/CLK   0.213 ns ahead of the mean, worst pair 0.510 ns

Its pair with the readout's capture gate stayed at 0.48 ns, inside the
0.7 ns limit, and the half tree's skew fell from 0.57 to 0.43 ns, because
``close_toggle`` had been its earliest sink. The core tree's skew rose from
0.32 to 0.44 ns, since six banks' read clock pins, which count as sinks,
now arrive one buffer earlier than the registers.

Routing
-------

At global route 58 gcell edges exceeded the adjusted capacity by 70
tracks in all, and 88 by 99 after repair, every one with free tracks,
against 21 and 29 edges in release 3.0. Most of them lie at the east mouth
of the upper delay-line channel (x 600 to 900 um, y 1,200 to 1,400 um), the
hot spot of the earlier releases, and the rest between the bank columns.
Antenna repair put in 460 jumpers on 457 nets and 16 diodes. The detailed
router left no marker and no open net.

Not checked here: the trials were judged on their final layouts rather than
at global route, since a full run took six minutes. The layout tool's
setup figures differ from the sign-off's by up to 0.23 ns on the lane paths,
so the trials' setup column ranks them only roughly.
