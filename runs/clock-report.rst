Clock report and crossing pairs
===============================

Run ``clock-report-1``: ``make clock-report`` inside the clean ``make signoff`` of run ``signoff-5``, on the final layout of ``route-4``, with the layout tool's extraction. Each of four timing sessions loads one corner and one mode, as the sign-off does, because with both corners loaded a generated clock takes latencies from both. Arrivals are counted from the clock port and are the mean of the early and the late arrival.

Insertion and skew
------------------

The limits are 3.0 ns of insertion for ``core_clk`` (and ``scan_clk`` in shift mode), 3.5 ns for the divided clocks with their divider, and 0.6 ns of skew within each clock. Macro clock pins count as sinks. Every figure passes.

.. code-block:: text

   clock        corner   sinks      min     mean      max     skew    limit  verdict
   core_clk     slow     10554    2.314    2.425    2.534    0.220    3.000  pass
   half_clk     slow       824    2.374    2.527    2.626    0.252    3.500  pass
   quarter_clk  slow      3096    2.357    2.449    2.547    0.190    3.500  pass
   core_clk     fast     10554    1.039    1.089    1.138    0.100    3.000  pass
   half_clk     fast       824    1.019    1.083    1.120    0.101    3.500  pass
   quarter_clk  fast      3096    0.998    1.043    1.071    0.073    3.500  pass
   scan_clk     slow     14474    2.285    2.420    2.537    0.252    3.000  pass
   scan_clk     fast     14474    0.983    1.075    1.140    0.157    3.000  pass

Crossing pairs
--------------

The requirements ask for core against divided clock arrival at every crossing register pair. The report takes each timing path between ``core_clk`` and a divided clock, walks the capture's fan-in back to its launch registers, and writes one row per pair to ``crossing_pairs.csv`` (in the hand-off) with both registers, their clocks and their arrivals at both corners. A clock gate counts as a capture, since its enable is checked at its clock pin. The report fails on a pair over 0.7 ns at either corner, on a pair seen at one corner only, and on a crossing register without a partner (``make clock-report-faults`` shows all three kinds of failure, the last on a copy of the database with one capture register made a latch).

There are 6,066 pairs and no register without a partner. The difference is the launch register's arrival less the capture register's.

.. code-block:: text

   Pairs by difference (ns)

   from         to           corner  pairs     min     max      <-0.70 -0.70..-0.30 -0.30..-0.10 -0.10..0.10  0.10..0.30  0.30..0.70       >0.70
   core_clk     half_clk     slow     1023  -0.190   0.072           0           0         398         625           0           0           0
   core_clk     half_clk     fast     1023  -0.065   0.095           0           0           0        1023           0           0           0
   half_clk     core_clk     slow      591  -0.020   0.523           0           0           0         354         235           2           0
   half_clk     core_clk     fast      591  -0.033   0.169           0           0           0         589           2           0           0
   core_clk     quarter_clk  slow     4002  -0.111   0.121           0           0           8        3992           2           0           0
   core_clk     quarter_clk  fast     4002  -0.017   0.096           0           0           0        4002           0           0           0
   quarter_clk  core_clk     slow      450  -0.084   0.116           0           0           0         446           4           0           0
   quarter_clk  core_clk     fast      450  -0.087  -0.001           0           0           0         450           0           0           0

   Worst 20 pairs, by the larger difference of the corners (ns, limit 0.70)

   launch                                                   capture                                                  clocks                    slow    fast
   u_axi_regs.close_toggle$_DFFE_PP0P_                      u_readout.u_capture_gate.u_cell                          half_clk>core_clk        0.523   0.169
   u_axi_regs.close_toggle$_DFFE_PP0P_                      u_readout.u_held_gate.u_cell                             half_clk>core_clk        0.522   0.169
   u_clock_reset.u_half_sync.stage2_q$_DFF_P_               u_axi_regs.g_spot[7].offset_v_q[0]$_DFFE_PP0P_           core_clk>half_clk       -0.190  -0.065
   u_clock_reset.u_half_sync.stage2_q$_DFF_P_               u_axi_regs.g_spot[7].offset_v_q[1]$_DFFE_PP0P_           core_clk>half_clk       -0.190  -0.065
   u_clock_reset.u_half_sync.stage2_q$_DFF_P_               u_axi_regs.g_spot[7].offset_v_q[4]$_DFFE_PP0P_           core_clk>half_clk       -0.190  -0.065
   u_clock_reset.u_half_sync.stage2_q$_DFF_P_               u_axi_regs.g_spot[7].offset_v_q[2]$_DFFE_PP0P_           core_clk>half_clk       -0.190  -0.065
   u_clock_reset.u_half_sync.stage2_q$_DFF_P_               u_axi_regs.g_spot[7].offset_v_q[3]$_DFFE_PP0P_           core_clk>half_clk       -0.190  -0.065
   u_clock_reset.u_half_sync.stage2_q$_DFF_P_               u_axi_regs.g_spot[7].offset_v_q[8]$_DFFE_PP0P_           core_clk>half_clk       -0.190  -0.065
   u_clock_reset.u_half_sync.stage2_q$_DFF_P_               u_axi_regs.g_spot[7].offset_v_q[9]$_DFFE_PP0P_           core_clk>half_clk       -0.190  -0.065
   u_clock_reset.u_half_sync.stage2_q$_DFF_P_               u_axi_regs.g_spot[7].offset_v_q[5]$_DFFE_PP0P_           core_clk>half_clk       -0.190  -0.065
   u_axi_regs.g_spot[1].delay_q[2]$_DFF_PP0_                u_deinterleaver.bypass_q[9]$_DFFE_PP0P_                  half_clk>core_clk        0.183   0.068
   u_axi_regs.g_spot[1].delay_q[5]$_DFF_PP0_                u_deinterleaver.bypass_q[9]$_DFFE_PP0P_                  half_clk>core_clk        0.183   0.068
   u_axi_regs.g_spot[1].delay_q[1]$_DFF_PP0_                u_deinterleaver.bypass_q[9]$_DFFE_PP0P_                  half_clk>core_clk        0.183   0.068
   u_axi_regs.g_spot[1].delay_q[4]$_DFF_PP0_                u_deinterleaver.bypass_q[9]$_DFFE_PP0P_                  half_clk>core_clk        0.183   0.068
   u_axi_regs.g_spot[1].delay_q[6]$_DFF_PP0_                u_deinterleaver.bypass_q[9]$_DFFE_PP0P_                  half_clk>core_clk        0.183   0.068
   u_axi_regs.g_spot[1].delay_q[7]$_DFF_PP0_                u_deinterleaver.bypass_q[9]$_DFFE_PP0P_                  half_clk>core_clk        0.183   0.068
   u_axi_regs.g_spot[1].delay_q[0]$_DFF_PP0_                u_deinterleaver.bypass_q[9]$_DFFE_PP0P_                  half_clk>core_clk        0.183   0.068
   u_axi_regs.g_spot[1].delay_q[3]$_DFF_PP0_                u_deinterleaver.bypass_q[9]$_DFFE_PP0P_                  half_clk>core_clk        0.183   0.068
   u_axi_regs.g_spot[2].delay_q[6]$_DFF_PP0_                g_delay[2].u_delay_ram.u_macro/A_CLK                     half_clk>core_clk        0.180   0.063
   u_clock_reset.u_half_sync.stage2_q$_DFF_P_               u_axi_regs.g_spot[3].delay_q[0]$_DFF_PP0_                core_clk>half_clk       -0.180  -0.060

   Crossing registers without a partner: 0

The two worst pairs end on the readout's clock gates ``u_capture_gate`` and ``u_held_gate``, whose enable comes from ``close_toggle`` on the half clock. A gate stands higher in the core tree than the registers below it, so its clock arrives earlier than theirs, here by about 0.3 ns. In ``route-3`` the same pair came to 0.699 ns, 1 ps inside the limit, so this is the pair to watch in a later layout. The worst pair of two registers differs by 0.19 ns at the slow corner.

Failing inputs
--------------

``make clock-report-faults`` ran on the same layout in a scratch folder (1 minute). Each fault must fail with its own line, and each did:

.. code-block:: text

   core_clk     slow     10554    2.314    2.425    2.534    0.220    1.000  FAIL insertion over 1.0
   clock-report-bad: the report failed with a 1 ns insertion limit
   FAIL 2253 pair differences over 0.05 ns
   clock-report-bad: the report failed with a 0.05 ns crossing limit
   latch_crossing_capture: g_lane[1].u_lane.sample_q[2]$_DFF_PP0_ is now a latch
   FAIL unpaired g_lane[1].u_lane.sample_q[2]$_DFF_PP0__latch/D (quarter_clk, slow): captures core_clk in sg13g2_dlhrq_1, which is no register of quarter_clk
   clock-report-bad: the report failed with a latch
