Route 10: the clock trees of release 3.3
========================================

Release 3.3's first layout (run ``signoff-14``, commit ``3055986``) missed
four limits that release 3.2 had met: the half clock's skew (0.670 ns), the
scan clock's skew and latest register in shift mode (0.849 and 3.194 ns),
14 crossing pairs from the half to the core clock (up to 0.713 ns) and the
utilization band (64.02%). This record traces the clock misses on that
layout and on its tree stage, and gives five trial layouts built from
synthesis to GDS with the constraints of ``7be94fd``. All figures are at
the slow corner unless marked. Final figures come from the clock report
(``make clock-report``) and the utilization check on the final extraction;
figures marked as estimates come from the tree stage's estimated wires.

Where the half tree lost its time
---------------------------------

Of the half clock's 1,288 sinks, 101 arrived later than 3.1 ns by the tree
stage's estimate, and 93 of them hung below one ``sg13g2_buf_2`` three
levels above ``close_toggle``'s leaf (``clkbuf_leaf_19``). The crossing-gate
script had moved ``close_toggle`` onto that buffer's net, so the net also
carried the register's clock wire of about 200 um (through its trim buffer).
At the final extraction the net had 0.123 pF and 0.394 ns of slew, and the
buffer took 0.343 ns.

The tree stage run again on ``signoff-14``'s placement with a report of the
half clock after each step (estimate):

.. list-table::
   :header-rows: 1

   * - Step
     - Least (ns)
     - Mean (ns)
     - Most (ns)
   * - trees built
     - 2.920
     - 3.045
     - 3.114
   * - ``close_toggle`` moved three levels up
     - 2.465 (``close_toggle``)
     - 3.057
     - 3.277
   * - one trim buffer
     - 2.710
     - 3.054
     - 3.224
   * - bank read clocks moved, repair
     - 2.715
     - 3.052
     - 3.224

With the register's clock taken through a tap buffer beside the tree net's
driver, the latest sink stays at 3.114 ns after the move.

The remaining late sinks sit behind the register file's per-spot clock
gates. Behind ``g_spot[12].u_offset_u_gate`` two ``sg13g2_inv_2`` drive nets
of about 350 um and 315 um. The estimate gave them 0.062 and 0.070 pF; routed
and extracted they carry 0.099 and 0.097 pF, with 0.264 and 0.330 ns of
slew, and the path from the gate to the register takes 1.138 ns where the
estimate gave 0.882 ns. The tree builder aims its slew at the register
clock pins (0.12 ns) and not at the nets inside a tree. On trial 1's final
layout, taking each clock buffer or inverter whose routed slew exceeded
0.15 ns one size up (238 cells, timed on the same extraction without new
placement or routing) took the half clock's latest register from 3.124 to
2.812 ns and the scan clock's skew from 0.723 to 0.474 ns.

Clear arcs at placement and at the tree
---------------------------------------

Since release 3.3 the constraints switch the clear arcs on for a mapped
netlist, so the timing-driven placement follows the paths through clears.
Its timing-driven rounds read a total negative slack of -42 ns (worst
-2.2 ns), where release 3.2's RTL and constraints, rebuilt at ``ad0949d``
on this machine, read -0.8 ns. With the arcs switched off for the placement
alone (trial 2) the trees came out earlier at the tree stage (estimate,
latest register core / half / quarter): 3.013 / 2.986 / 2.956 ns against
3.185 / 3.118 / 3.106 ns with them (trial 1). At the tree stage itself the
arcs change nothing: the tree built from ``signoff-14``'s placement with the
arcs switched off had the same spread by the builder's report to 0.1 ps.
The tree builder with ``-no_timing`` built a tree with latest registers
0.13 ns (core) and 0.06 ns (half) earlier by the estimate but 4,948 um2 more
area after the tree stage's repair; it was not taken further.

Trials
------

Each trial is a whole layout from synthesis to GDS at 8 threads. Trials 1,
4 and 5 share ``signoff-14``'s placement, since the placement is unchanged.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Core latest, skew
     - Half latest, skew
     - Quarter latest, skew
     - Scan latest, skew
     - Worst pair
     - Setup, hold
     - Utilization
   * - 1
     - tap buffer for a moved crossing register
     - 2.750, 0.403
     - 3.124, 0.548
     - 2.888, 0.283
     - 3.069, 0.723 (miss)
     - 0.640
     - +0.198, +0.098
     - 63.97%
   * - 2
     - trial 1, placement without the clear arcs
     - 2.673, 0.434
     - 2.887, 0.448
     - 2.831, 0.292
     - 2.816, 0.577
     - 0.465
     - +0.038, +0.094
     - 64.27% (miss)
   * - 3
     - trial 2, slow clock cells one size up at global routing (596 cells)
     - 2.647, 0.492
     - 2.491, 0.314
     - 2.735, 0.329
     - 2.671, 0.565
     - 0.433
     - +0.011, +0.059
     - 64.15% (miss)
   * - 4
     - trial 1, slow clock cells one size up at global routing (615 cells)
     - 2.758, 0.444
     - 2.682, 0.378
     - 2.707, 0.366
     - 2.758, 0.514
     - 0.414
     - +0.039, +0.087
     - 64.03% (miss)
   * - 5
     - trial 1, slow clock cells one size up at the tree stage (494 cells)
     - 2.718, 0.414
     - 2.666, 0.322
     - 2.697, 0.337
     - 2.718, 0.434
     - 0.488
     - +0.169, +0.089
     - 64.00%

Setup is the worst at the slow corner and hold the worst at the fast corner,
functional mode, from the flow's final timing. Placed without the clear
arcs, the repairs needed more area for the paths through clears (18,019
um2 more in setup-repair buffers after the ECO than ``signoff-14``), and
trials 2 and 3 miss the utilization band. Sized at global routing, the
tree's new arrivals came after the tree stage's hold repair and the
crossing-gate balance, and trial 4 took 514 hold cells more than
``signoff-14``. At the tree stage, ahead of the crossing-gate balance and
the repairs, the sizing took 494 cells one size up in two rounds (426 and
68), ``close_toggle`` needed two levels and no trim, and the layout came out
at 64.00% (63.997%, about 190 um2 of cells inside the band). Trial 5 is
commit ``c5c6104``; at the fast corner it gives core 1.236 and 0.211, half
1.135 and 0.132, quarter 1.149 and 0.135, scan 1.237 and 0.251 ns, and a
worst pair of 0.197 ns.

Utilization
-----------

Release 3.2's layout, rebuilt on this machine through the ECO, and
``signoff-14``'s, by the cells' names after the ECO (um2):

.. list-table::
   :header-rows: 1

   * - Cells
     - Release 3.2
     - ``signoff-14``
     - Trial 5, final
   * - synthesized logic, as resized
     - 1,953,154
     - 1,956,600
     - 1,955,250
   * - setup-repair buffers
     - 133,768
     - 138,845
     - 136,269
   * - clock trees
     - 69,199
     - 69,433
     - 72,610
   * - hold cells
     - 29,990
     - 28,495
     - 29,876
   * - fanout and port buffers, ties, antennas, spares
     - 40,214
     - 39,233
     - 37,353

Synthesis maps 380 um2 more than for release 3.2; the rest of
``signoff-14``'s 6,280 um2 lies in the repairs, mostly setup repair, which
now also mends the paths through clears. Trial 5's sizing adds 3,177 um2 to
the clock trees and its repairs take 2,576 um2 less in setup-repair buffers
than ``signoff-14``.

Not done
--------

No trial varied the placement seed or the tree builder's settings. The
sizing's aim is the leaves' slew aim (``cts_leaf_slew``); no other aim was
built. The what-if sizing on trial 1 was timed on its extraction only.
