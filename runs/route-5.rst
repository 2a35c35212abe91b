Layout at 16 spots
==================

Run ``route-5``: the reworked lanes at ``SPOTS`` = 16, synthesis to GDS,
each trial a full ``make layout`` on 8 threads (about 7 minutes), judged at
placement and global route and then on the routed layout. The RTL is that of
commit ``076151d`` from trial 5 on, the flow that of commit ``c90d6cb`` for
the last trial and ``03bbe86`` for the layout that the release builds (the
same layout with plain names for the macro tie cells, below).

.. note:: The clock figures in this record (insertion, skew, crossing
   pairs) were taken at the flow's parasitics: nominal capacitance at both
   corners and 2 ohm per via cut, where the sign-off takes 1.12 and 0.88
   times the capacitance and the technology LEF's 20 ohm. On release 3.1
   these parasitics read the latest core register 0.17 ns earlier than the
   sign-off's do (``parasitics-1``).

The die limit of 6.35 mm2 and 62% +- 2% utilization decided the trials: the
first layout at 16 spots came out at 65.4%, and the die could not grow. Each
trial kept what it gained.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Setup (ns)
     - Hold (ns)
     - Cell area (mm2)
     - Utilization
   * - 1
     - die 3084 x 2056 um, core 10 um inside, RTL of ``9c8d907``
     - +0.168
     - +0.122
     - 2.269
     - 65.4%
   * - 2
     - timing-driven placement keeps no buffers of its own (taken back)
     - +0.108
     - +0.124
     - 2.281
     - 65.6%
   * - 3
     - die 3086.25 x 2057.5 um, core 5 um inside, ``D`` left out of the lane, half-reset flags moved to the fix-up
     - -0.001
     - +0.116
     - 2.283
     - 65.2%
   * - 4
     - ``D`` back, crossing captures at clock gates within 0.5 ns, synthesis buffers removed before placement
     - +0.178
     - +0.127
     - 2.275
     - 65.0%
   * - 5
     - area recovery after setup repair, 0.15 ns kept in hand
     - +0.048
     - +0.123
     - 2.259
     - 64.8%
   * - 6
     - scan chains keep to one clock gate inside a band, recovery keeps 0.10 ns
     - +0.040
     - +0.135
     - 2.226
     - 64.2%
   * - 7
     - one tie cell for eight adjacent constant pins of a macro
     - +0.193
     - -0.013
     - 2.221
     - 64.2%
   * - 8
     - tree leaves ``sg13g2_buf_4``, core 2.5 um inside, recovery keeps 0.07 ns
     - +0.148
     - +0.134
     - 2.211
     - 63.7%
   * - 9
     - geometry unit in an inclusive region in the middle of the lanes (taken back)
     - +0.028
     - +0.101
     - 2.249
     - 64.3%

Setup is the worst functional slack at the slow corner and hold at the fast
one, from the layout tool's final timing with extracted wires. In trial 7
the ECO stage's last route left hold at -0.013 ns; trial 8 ended at +0.134.

What each trial showed:

* Trial 3 failed the clock report: ``half_clk`` had 0.88 ns of skew, because
  the first margin for crossing captures at clock gates (0.35 ns) moved
  ``close_toggle`` two levels up the half tree, 0.4 ns ahead of every other
  half register. At 0.5 ns it moves one level; the final pair is 0.55 ns at
  the slow corner against the limit of 0.7 ns (``make clock-report``).
* Trial 3's worst path ran from a spot register behind its clock gate
  (half clock, 3.0 ns of insertion, the latest in the half tree) through the
  multiplier to the gained register. Taking ``D`` out of the lane lengthened
  that path, and the repair spent more than the 256 registers saved.
* The layout's added area, not the registers, decided utilization: in
  trial 1, 17,500 buffers of setup repair, 6,300 hold cells, 2,968 tie cells
  (one a constant macro pin) and the trees. Area recovery, shared ties and
  scan chains that stay in a gate's subtree (a fifth fewer hold cells, which
  sat mostly on scan inputs of the queue entries) took 58,000 um2.
* Trial 9 moved the geometry unit's registers from the southwest corner,
  where the encoder pins draw them, into the middle of the lanes (1.1 mm
  closer to the farthest lane). The worst paths did not start there but at
  the spot registers, so setup fell to +0.028 ns and the repair added
  39,000 um2; the region was taken back.

The release layout
------------------

Trial 8 is the layout that the release builds. The sign-off's parasitics
check then found no parasitics on the 380 new tie nets, which are routed:
their names held brackets (``g_bank[0].u_bank_ram.u_macro_sg13g2_tiehi_0_net``)
that read as a bus bit. Commit ``03bbe86`` names them plainly, and the layout
came out identical in every figure (built in a folder of its own,
``make layout SPOTS=16``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-4`` (release 1.0, 10 spots)
     - ``route-5`` (16 spots)
   * - Die, core (um)
     - 3078 x 2052, core 10 um inside
     - 3086.25 x 2057.5, core 2.5 um inside
   * - Utilization (cells without fill, and macros, over the core)
     - 61.7%
     - 63.7%
   * - Standard-cell area on the layout (mm2)
     - 2.019
     - 2.211
   * - Setup worst, functional, slow (ns)
     - +0.250
     - +0.148
   * - Hold worst, functional, fast (ns)
     - +0.128
     - +0.134
   * - Hold worst, shift, fast (ns)
     - +0.128
     - +0.120
   * - Global-route edges over the adjusted capacity, before and after repair
     - 1, 3
     - 53, 67, each with free tracks
   * - Router markers, open nets, antenna faults
     - 0, 0, 0
     - 0, 0, 0

The global route trial with the placement's heavier reserve (``make
route-trial``) left 5,145 tracks over, against 6,117 in trial 1. The map
(``runs/route-5-congestion.png``) has the two hot spots of ``route-3``: the
24 um gap between the bank columns, where the wires between the bank
channels and the crossbar cross, and the east mouth of the upper delay-line
channel, where the deinterleaver meets the lanes. With the routing reserve
the global router left no edge without a free track, and the detailed router
finished without a marker.

.. image:: route-5-congestion.png

Worst paths
-----------

From the layout tool's final timing of trial 8, extracted wires, setup at
the slow corner and hold at the fast one:

.. list-table::
   :header-rows: 1

   * - Clock, check
     - Startpoint
     - Endpoint
     - Slack (ns)
   * - ``core_clk`` setup
     - ``g_lane[1].u_lane.slot_q[0]``
     - ``g_lane[1].u_lane.gained_core_q[14]``
     - +0.148
   * - ``core_clk`` hold
     - ``u_crossbar.g_queue[2].u_queue.entry[10][5]``
     - ``u_crossbar.g_queue[2].u_queue.entry[10][1]``
     - +0.134
   * - ``half_clk`` setup
     - ``axi_awvalid`` (port)
     - ``u_axi_regs.g_spot[1].u_offset_u_gate``
     - +1.036
   * - ``half_clk`` hold
     - ``u_axi_regs.g_spot[4].gain_q[12]``
     - ``u_axi_regs.g_spot[8].gain_q[13]``
     - +0.139
   * - ``scan_clk`` setup (shift)
     - ``u_geometry.residual_3_q[7]``
     - ``u_geometry.cosine_base_q[14]``
     - +20.410
   * - ``scan_clk`` hold (shift)
     - ``half_rst_n`` (port)
     - ``u_clock_reset.u_half_sync.stage1_q``
     - +0.120

The worst setup path is the lane's gain product in slot 3: the slot copy
selects the multiplier's operands, and the product is saturated into the
gained register at the quarter edge. The quarter clock's worst paths have
0.58 ns and more.

Lanes and geometry
------------------

The placer puts the sixteen lanes in the band between the delay-line column
and the bank block, about x = 700 to 1,450 um, even lanes in the south half
and odd lanes in the north; the register file lies along the delay-line
column, the serializer and crossbar southeast of the lanes under the banks,
and the geometry unit in the southwest by the encoder pins. The lanes'
register centres lie 0.37 to 1.69 mm from the geometry unit's, 0.27 to
1.21 mm from the serializer's and 0.37 to 1.02 mm from the fix-up's. Each
lane's core and quarter registers sit together, so the 24,156 core-to-quarter
and 75,360 quarter-to-core register pairs differ by at most 0.29 and
0.31 ns at the slow corner (``make clock-report``).
