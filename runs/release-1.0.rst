Release 1.0
===========

Run ``signoff-5``: ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit ``a921a65`` with an empty build folder, on 8 jobs. It rebuilt synthesis to GDS, ran the own checks of the final layout (clock report at both corners, utilization, GDS layers, routed-layout check, hand-off views, scan shift, four-state, divider phase, ``SPOTS`` variants, queue head latency and the failing inputs of each) and the whole sign-off command. It took 31 minutes, 21 of them in the sign-off command. The layout is that of run ``route-4``: its DEF is the same file, byte for byte.

.. note:: The clock figures in this record (insertion, skew, crossing
   pairs) were taken at the flow's parasitics: nominal capacitance at both
   corners and 2 ohm per via cut, where the sign-off takes 1.12 and 0.88
   times the capacitance and the technology LEF's 20 ohm. On release 3.1
   these parasitics read the latest core register 0.17 ns earlier than the
   sign-off's do (``parasitics-1``).

An attempt on ``6d11ec6`` ran out of memory in its power check and was stopped by the system, because the run of the kit's extra DRC rules (``drc-extra-1``, about 18 GB) was going on beside it. Its checks up to then had all passed. The release run started after that DRC run had ended.

.. code-block:: text

   PASS  bench        16 of 16     PASS  slack        36 of 36     PASS  drc          3 of 3
   PASS  coverage     3 of 3       PASS  clocks       16 of 16     PASS  lvs          10 of 10
   PASS  mutants      2 of 2       PASS  electrical   19 of 19     PASS  routing      6 of 6
   PASS  gatesim      24 of 24     PASS  sdc          21 of 21     PASS  antenna      1 of 1
   PASS  equiv        6 of 6       PASS  constrained  19 of 19     PASS  power        4 of 4
   PASS  rtl          7 of 7       PASS  exceptions   3 of 3       PASS  ir           2 of 2
   PASS  structure    7 of 7       PASS  corners      12 of 12     PASS  grid         7 of 7
   PASS  crossings    3 of 3       PASS  parasitics   3 of 3       PASS  placement    3 of 3
   PASS  size         2 of 2       PASS  macros       7 of 7       PASS  goals        3 of 3
   SIGNOFF PASS nzara_dil: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-3`` (16 spots)
     - ``signoff-5``
   * - Setup slack, worst (functional, slow)
     - +0.317 ns
     - +0.276 ns, ``u_crossbar.g_queue[4].u_queue.read_pointer[1]`` to ``A_MEN`` of S4
   * - Hold slack, worst
     - +0.089 ns (shift, fast)
     - +0.126 ns (functional, fast)
   * - Mean clock arrival at the slow corner: core, half, quarter, scan
     - 2.77, 2.80, 2.86, 2.77 ns
     - 2.59, 2.66, 2.56, 2.57 ns
   * - Clock pin slew, worst (typical)
     - 76 ps
     - 75 ps
   * - Port registers, largest distance from the mean arrival
     - 0.22 ns
     - 0.17 ns (half clock)
   * - Power on the workload (typical)
     - 113 mW
     - 99.9 mW, 57.1 mW of it in the macros
   * - Static IR drop, VDD and VSS
     - 0.05%
     - 0.064% (0.76 mV) and 0.044%
   * - Samples per spot per quarter cycle, and per quarter cycle
     - (16 per quarter cycle)
     - 1.00 and 10
   * - Lines and branches covered
     - 100%, 99.6%
     - 100%, 99.6%
   * - Mutants caught, all and control
     - 26 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - Die, synthesized cells
     - 6.934 mm2, 136,067
     - 6.316 mm2, 110,117

The figures went to ``runs/signoff.csv`` with ``--record``, which later runs are held to. The sign-off counts the synthesized cells as 110,117, where ``scripts/cells_by_unit.py`` counts 110,210 (run ``synthesis-2b``).

Surviving mutants
-----------------

Two mutants survive, within the bars. Both are equivalent at the ports, so no test can catch them:

- ``CLEAR_DROPS`` bit 14 stuck at 0 (``rtl/event_counter.sv``). The counter counts the valid samples of frames handed to the lanes while the clear after a core reset runs. Only a core reset starts a clear, and the same reset zeroes the counter. The clear lasts 512 core cycles plus the wait for a quarter edge, and at most one frame of at most ``SPOTS`` valid samples is handed over per quarter cycle, so the counter stays below about 16 x 129 = 2,064 between core resets (1,290 at ``SPOTS`` = 10). Half and quarter resets start no clear, and test mode holds the resets inactive. Bit 14 (16,384) is therefore never 1 in any state reached from a reset.
- Bank queue entries without reset (``rtl/bank_queue.sv``). The queue's count, pointers and valid bits are reset, its entries are not. An entry is seen only as the head while the queue is not empty, or as a tag masked by its valid bit. After a reset the count is 0, and an entry joins the occupied span only in the cycle that writes it, so every entry that the engine takes or the drain check reads was written after the last reset. With the queue empty, the engine still registers the head's peak and sum, but they reach no bank write, no forwarded operand and no readout data.

The survivor that the bank map change brought (a bank's ready ignoring its own reads in the readout) is caught by the readout under merge load at the end of ``collisions``, and ``make readout-ready-bad`` shows the check failing on such a copy.

Release bars
------------

``signoff run signoff/nzara_dil.toml --release`` ran on the same build after the recording run, with its own output folder (23 minutes). It ran every check again, held the figures to the new ``runs/signoff.csv``, and passed:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS nzara_dil: 30 passed; not applicable: frozen, rebuilt, levels, faults
           note: the kit's extra rules were not run: this is a release of over 10,000 cells

It did not stop on the one row of ``signoff/pending``. That row, ``window_follow_rate``, is a figure of the project's own queue model (a key without a colon), which no check of the sign-off command measures. It stays open: windows follow the head only up to about ``d / 139`` cells per frame (0.20 to 0.46 by angle and pitch), because the port carries 16 cells per quarter cycle.

Not checked, and why
--------------------

- The kit's extra DRC rules are off in this run, as in every whole run over 10,000 cells. They ran once on this layout in ``drc-extra-1`` with no marker.
- Metal and active density were not checked, since the block carries no fill and the chip fills the die.
- The static drop is taken with ideal supplies at every TopMetal1 strap, so it is the block's own share only.
- The rtl check rests 342 of 47,163 compare points on 20,000 random cycles, all of them lane registers.
- The SRAM macros are black boxes in DRC and LVS.
- Power leaves out glitches, since the activity comes from a run without cell delays.
- The queue head latency checker is bound into the merge engines, which the sign-off's bench does not allow, so it runs in ``make tests`` and CI only.

Rebuild
-------

In a clean checkout of the release commit, next to the sign-off's lock folder::

    make signoff SIGNOFF_FLAGS=--record    # synthesis to GDS, own checks, whole sign-off (31 minutes)
    make handoff                           # the hand-off views and MANIFEST in build/handoff
    signoff run signoff/nzara_dil.toml --release --out build/signoff/release
    signoff run signoff/nzara_dil_drc.toml --only drc --out build/signoff/drc_extra   # about 65 minutes
