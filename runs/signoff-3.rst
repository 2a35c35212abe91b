Sign-off from a clean checkout
==============================

Run ``signoff-3``: ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit ``f1af565`` with an empty build folder. It rebuilt synthesis to GDS, ran the own checks of the final layout (clock report, utilization, GDS layers, routed-layout check, hand-off views, scan shift, four-state, divider phase, ``SPOTS`` variants) and the whole sign-off command. The first attempt stopped at the routed-layout check, which looked for an ECO router report that a clean build does not write (fixed in ``f1af565``), and the second reused the stages that the first had built. The sign-off part took 31 minutes on 8 jobs.

.. note:: The clock figures in this record (insertion, skew, crossing
   pairs) were taken at the flow's parasitics: nominal capacitance at both
   corners and 2 ohm per via cut, where the sign-off takes 1.12 and 0.88
   times the capacitance and the technology LEF's 20 ohm. On release 3.1
   these parasitics read the latest core register 0.17 ns earlier than the
   sign-off's do (``parasitics-1``).

.. code-block:: text

   PASS  bench        15 of 15     PASS  slack        36 of 36     PASS  drc          3 of 3
   PASS  coverage     3 of 3       PASS  clocks       16 of 16     PASS  lvs          10 of 10
   PASS  mutants      2 of 2       PASS  electrical   19 of 19     PASS  routing      6 of 6
   PASS  gatesim      22 of 22     PASS  sdc          21 of 21     PASS  antenna      1 of 1
   PASS  equiv        6 of 6       PASS  constrained  19 of 19     PASS  power        4 of 4
   PASS  rtl          7 of 7       PASS  exceptions   3 of 3       PASS  ir           2 of 2
   PASS  structure    7 of 7       PASS  corners      12 of 12     PASS  grid         7 of 7
   PASS  crossings    3 of 3       PASS  parasitics   3 of 3       PASS  placement    3 of 3
   SIGNOFF PASS nzara_dil: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst (functional, slow)
     - +0.317 ns
   * - Hold slack, worst (shift, fast)
     - +0.089 ns
   * - Hold slack, functional, fast
     - +0.123 ns
   * - Mean clock arrival at the slow corner: core, half, quarter, scan
     - 2.77, 2.80, 2.86, 2.77 ns
   * - Clock pin slew at the typical corner
     - 76 ps
   * - Registers at port paths, largest distance from the mean arrival
     - 0.22 ns
   * - Power on the workload (typical)
     - 113 mW, 64 mW of it in the macros
   * - Static IR drop
     - 0.05% (0.6 mV)
   * - Utilization
     - 62.3%

The figures went to ``runs/signoff.csv`` with ``--record``, which later runs are held to.

Notes that the run printed, and what they leave unchecked:

- The static drop is taken with ideal supplies at every TopMetal1 strap of the block, so it shows the block's own share only. The chip's grid above it adds its own drop (integration notes).
- The kit's extra DRC rules were not run, as at a release of over 10,000 cells, and metal density was not checked.
- The rtl check rests 682 of 53,805 compare points on 20,000 random cycles, all in lane pipeline registers.
- The sign-off's ``clock_skew_ns`` figure (2.74 ns) spans every clock pin of the block, including the divider registers on the root. Within each domain the own clock report gives 0.26 to 0.39 ns (``route-2``).
