Layout with the bank map M234
=============================

Run ``route-4``: commit ``518f862``, the floorplan of ``route-3`` with the bank map M234 and the readout's half-bank select taken from the package. Synthesis to GDS in 4.5 minutes on 8 threads. This is the layout that ``make signoff`` builds from the later commits too, since they change neither the RTL nor the flow.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-3``
     - ``route-4``
   * - Utilization (cells without fill, and macros, over the core)
     - 61.9%
     - 61.7%
   * - Standard cells on the layout, area (mm2)
     - 132,813, 2.035
     - 132,208, 2.019
   * - Setup worst, functional, slow (ns)
     - +0.156
     - +0.250
   * - Hold worst, functional, fast (ns)
     - +0.074
     - +0.128
   * - Hold worst, shift, fast (ns)
     - +0.125
     - +0.128
   * - Global-route overflow entries, before and after repair
     - 1, 1
     - 1, 3
   * - Router markers, open nets, antenna faults
     - 0, 0, 0
     - 0, 0, 0

The three edges left over by one track after repair lie at the west end of the S0/S2 channel (x 1454 to 1490 um, y 1145 to 1166 um), and the detailed router cleared them without a marker.

Worst paths
-----------

From the layout tool's final timing, extracted wires, setup at the slow corner and hold at the fast one:

.. list-table::
   :header-rows: 1

   * - Clock, check
     - Startpoint
     - Endpoint
     - Slack (ns)
   * - ``core_clk`` setup
     - ``g_delay[0].u_delay_ram.u_macro``
     - ``u_deinterleaver.read_data_q[25]``
     - +0.250
   * - ``core_clk`` hold
     - ``u_crossbar.g_queue[0].u_queue.entry[7][43]``
     - ``u_crossbar.g_queue[0].u_queue.entry[6][43]``
     - +0.128
   * - ``half_clk`` setup
     - ``scan_in[12]`` (port)
     - ``u_axi_regs.g_spot[5].offset_v_q[8]``
     - +2.017
   * - ``half_clk`` hold
     - ``u_axi_regs.rdata_q[31]``
     - ``u_axi_regs.rdata_q[29]``
     - +0.135
   * - ``quarter_clk`` setup
     - ``u_axi_regs.g_spot[0].offset_v_q[3]``
     - ``g_lane[0].u_lane.accept_q``
     - +1.195
   * - ``quarter_clk`` hold
     - ``g_lane[4].u_lane.operation[14]``
     - ``g_lane[0].u_lane.operation[8]``
     - +0.129
   * - ``scan_clk`` setup (shift)
     - ``u_geometry.cosine[3]``
     - ``g_lane[2].u_lane.outside``
     - +17.892
   * - ``scan_clk`` hold (shift)
     - ``u_crossbar.g_queue[0].u_queue.entry[7][43]``
     - ``u_crossbar.g_queue[0].u_queue.entry[6][43]``
     - +0.128

The core clock's worst path is again an SRAM read, now from a delay line into the deinterleaver: the macro's access time of about 6.9 ns at the slow corner leaves a quarter of a nanosecond. The quarter clock's worst path runs from a spot register on the half clock through the rotation products into the lane's accept register, across 16 ns. The hold figures are the tree's margin of 0.1 ns plus what repair left over.

Channels and the clock trunk
----------------------------

With M234 every bank channel holds both of its merge engines, and none stands in a neighbour's channel as two did in ``route-3`` (``scripts/channel_content.py`` on the final DEF):

.. code-block:: text

   channel                              rows um2   density  largest units (um2)
   g_bank[0] / g_bank[2]                  123107     52.9%  (other) 19303, g_bank[2].u_merge_engine 15883, g_bank[0].u_merge_engine 11310, u_readout 7780
   g_bank[1] / g_bank[3]                  123107     62.5%  (other) 25299, u_readout 16449, g_bank[1].u_merge_engine 13147, g_bank[3].u_merge_engine 12709
   g_bank[4] / g_bank[6]                  123107     51.3%  (other) 18136, g_bank[6].u_merge_engine 15569, g_bank[4].u_merge_engine 12151, u_readout 10543
   g_bank[5] / g_bank[7]                  123107     52.4%  (other) 18864, g_bank[7].u_merge_engine 16010, g_bank[5].u_merge_engine 13217, u_readout 12174
   g_delay[1] / g_delay[0]                 81648     30.5%  (other) 9619, u_deinterleaver 5778, u_geometry 5334, g_delay[0] 1640
   g_delay[3] / g_delay[2]                 81648     61.5%  u_deinterleaver 27424, (other) 19356, g_delay[3] 1640, g_delay[2] 1632

"(other)" is the crossbar, queue heads, repair buffers and clock cells. The deinterleaver now gathers in the upper delay-line channel, and the lower one is at 31%.

The swath banks sit about 150 um (x) and 100 um (y) closer to the southwest root than on the 16-spot die, so the trunk to them is shorter. Their clock pins arrive at 2.32 to 2.41 ns at the slow corner (2.51 to 2.67 ns in ``route-2``) and 1.04 to 1.09 ns at the fast one, within 0.1 ns of the core mean, and the latest core sink is at 2.53 ns against the limit of 3.0 ns. The clock report of this layout is in ``runs/clock-report.rst``.
