First layout at SPOTS 10
========================

Run ``route-3``: RTL of commit ``e0657db`` (bank map M143), floorplan of ``baad13d``, die 3078 x 2052 um and delay-line channel 140 um. Synthesis to GDS in 6 minutes on 8 threads. Sign-off run ``signoff-4`` judged a copy of this layout.

The first try at the new size already met every limit, so this run decided the outline, and nothing had to be burnt down. The table compares it with the last 16-spot layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-2`` (16 spots)
     - ``route-3``
   * - Die (um), area (mm2)
     - 3225 x 2150, 6.934
     - 3078 x 2052, 6.316
   * - Utilization (cells without fill, and macros, over the core)
     - 62.3%
     - 61.9%
   * - Standard cells on the layout, area (mm2)
     - 163,390, 2.441
     - 132,813, 2.035
   * - Setup worst, functional, slow (ns)
     - +0.253
     - +0.156
   * - Hold worst, functional, fast (ns)
     - +0.127
     - +0.074
   * - Hold worst, shift, fast (ns)
     - +0.035
     - +0.125
   * - Global-route overflow entries after repair
     - 6
     - 1
   * - Router markers, open nets, antenna faults
     - 0, 0, 0
     - 0, 0, 0

Worst paths of each clock group in the layout tool's final timing (extracted wires, setup at the slow corner, hold at the fast one):

.. list-table::
   :header-rows: 1

   * - Clock, check
     - Startpoint
     - Endpoint
     - Slack (ns)
   * - ``core_clk`` setup
     - ``g_bank[2].u_bank_ram.u_macro``
     - ``g_bank[2].u_merge_engine.merge_ram_data[16]``
     - +0.156
   * - ``core_clk`` hold
     - ``u_readout.g_bank[0].issue_address[1]``
     - ``g_bank[0].u_bank_ram.u_macro``
     - +0.074
   * - ``half_clk`` setup
     - ``axi_araddr[6]`` (port)
     - ``u_axi_regs.rdata_q[1]``
     - +2.082
   * - ``half_clk`` hold
     - ``u_axi_regs.bvalid_q``
     - ``u_axi_regs.aw_held_q``
     - +0.139
   * - ``quarter_clk`` setup
     - ``scan_in[14]`` (port)
     - ``g_lane[0].u_lane.operation[3]``
     - +2.200
   * - ``quarter_clk`` hold
     - ``g_lane[1].u_lane.operation[31]``
     - ``g_lane[9].u_lane.pending_q[16]``
     - +0.132
   * - ``scan_clk`` setup (shift)
     - ``u_geometry.cosine[1]``
     - ``g_lane[1].u_lane.accept_q``
     - +15.949
   * - ``scan_clk`` hold (shift)
     - ``half_rst_n`` (port)
     - ``u_clock_reset.u_half_sync.stage1_q``
     - +0.125

The core clock's worst path is the SRAM read into the merge engine, as in every earlier run. The launch clock takes 2.63 ns to the macro's ``A_CLK`` (root mux 0.21, matched root delay 0.41, then 14 levels of the tree), the macro's access takes 6.93 ns, and the capture register's clock arrives at 2.12 ns after the next edge, less 0.25 ns of uncertainty and 0.32 ns of setup. Only a faster SRAM or a later capture clock would move it. Hold into the macros binds at the fast corner, as the tree's hold margin of 0.1 ns intends.

Congestion
----------

The global route trial on the placed design, with the placement's reserve of 0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5, left 3,040 tracks over on 1,306 edges. The map below (``make route-trial``, drawn by ``scripts/congestion_map.py``) puts nearly all of it in the 24 um gap between the two bank columns, where every vertical wire between the lower bank channel, the upper bank channel and the crossbar has to pass, and a little in the readout strip east of S3 and S5. With the routing reserve of 0.2, 0.2, 0.1 and 0.1 the real global route left one edge over by one track, at the east end of the S1/S3 channel, and the detailed router finished without a marker.

.. image:: route-3-congestion.png

Whether the channels hold their logic was read from the placed DEF with ``scripts/channel_content.py``. The delay-line channels hold the two halves of the deinterleaver (28,758 and 21,647 um2) at 67% and 55% density. The bank channels of S0/S2 and S1/S3 hold their merge engines at 61% and 66%, and the S1/S3 channel also a part of the readout. The engines of S4 and S5, however, stand mostly in the lower channels, next to the crossbar, and only about a fifth of them in their own channel, whose density is 37%. Their macro inputs then run up to 700 um, through the gap between the columns, and timing still meets.

We tried to keep each engine in its channel with an inclusive region per channel, holding the engines' registers. The placer ignored the regions as such but kept every cell out of them: all four bank channels came out empty, and the trial route then had 23,890 tracks over and a worst slack of -7.2 ns. The regions were dropped, and the floorplan stands as in ``route-3``.

Sign-off of this layout
-----------------------

Run ``signoff-4`` (a copy of this layout, with the RTL of ``e0657db`` and the bench then being written, 23 minutes) passed all 29 checks that apply. It failed only ``record``, because ``runs/signoff.csv`` still held the 16-spot figures: setup +0.108 ns, hold +0.065 ns, 110,200 synthesized cells, 101.5 mW.
