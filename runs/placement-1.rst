First placement
===============

Run ``placement-1``, flow of commit ``2c7575d`` on the RTL of ``480475d``. Floorplan, scan swap, grid and timing-driven placement with the sixteen scan chains stitched by location, 8 threads, under a minute in all.

Placed setup slack at the slow corner, with 5% derate, 0.25 ns uncertainty, scan flops and clock gates, and ideal clocks:

.. list-table::
   :header-rows: 1

   * - Clock
     - Worst setup slack (ns)
   * - ``core_clk``
     - +0.239
   * - ``half_clk``
     - +1.131
   * - ``quarter_clk``
     - +2.336

The placed utilization is 57.7%. A global route of this placement, against capacities lowered for a faster detailed route (0.65 on Metal2), was over by 1,691 tracks on 697 edges, 1,570 of them on Metal2, with 0.1% of the die above 100% and the tightest spot at the southwest corner of the bank block. Against the real capacities the router found free tracks on every edge. The early sign-off check of both modes' constraints then failed on ports without delays in one mode and on four false paths that matched no path. They were replaced by port delays (commit ``6ff743e``), and the early check passed.

The floorplan check passes, and fails as it should on a copy with one delay-line macro flipped.
