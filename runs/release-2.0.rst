Release 2.0
===========

Run ``signoff-7``: ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone
of commit ``479d8e0`` with an empty build folder, on 8 jobs. It rebuilt
synthesis to GDS, ran the own checks of the final layout (clock report at
both corners, utilization, GDS layers, routed-layout check, hand-off views,
scan shift, four-state, divider phase, ``SPOTS`` variants, queue head
latency, the comparison with release 1.0, the lane schedule's assertions and
the failing inputs of each) and the whole sign-off command. It took 33
minutes, 25 of them in the sign-off command. The layout is that of run
``route-5``: its DEF is the same file, byte for byte, as the one that
``make layout SPOTS=16`` built from the same commit in the work tree, and
the clock report is the same line for line.

.. note:: The clock figures in this record (insertion, skew, crossing
   pairs) were taken at the flow's parasitics: nominal capacitance at both
   corners and 2 ohm per via cut, where the sign-off takes 1.12 and 0.88
   times the capacitance and the technology LEF's 20 ohm. On release 3.1
   these parasitics read the latest core register 0.17 ns earlier than the
   sign-off's do (``parasitics-1``).

.. code-block:: text

   PASS  bench        16 of 16     PASS  slack        36 of 36     PASS  drc          3 of 3
   PASS  coverage     3 of 3       PASS  clocks       16 of 16     PASS  lvs          10 of 10
   PASS  mutants      2 of 2       PASS  electrical   19 of 19     PASS  routing      6 of 6
   PASS  gatesim      24 of 24     PASS  sdc          21 of 21     PASS  antenna      1 of 1
   PASS  equiv        6 of 6       PASS  constrained  19 of 19     PASS  power        4 of 4
   PASS  rtl          7 of 7       PASS  exceptions   3 of 3       PASS  ir           2 of 2
   PASS  structure    7 of 7       PASS  corners      12 of 12     PASS  grid         7 of 7
   PASS  crossings    3 of 3       PASS  parasitics   3 of 3       PASS  placement    3 of 3
   PASS  size         2 of 2       PASS  macros       7 of 7       PASS  goals        4 of 4
   SIGNOFF PASS nzara_dil: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run before it in the work tree (``signoff-6``, commit ``55d8574``)
failed parasitics, power and IR on one cause: the new macro tie nets had
brackets in their names, which read as bus bits, so the sign-off found no
parasitics on 380 routed nets. Commit ``03bbe86`` named them plainly; every
other check of that run passed.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``signoff-5``, ``route-4``, 10 spots)
     - Release 2.0 (``signoff-7``, ``route-5``, 16 spots)
   * - Spot lanes, samples per quarter cycle
     - 10, 10
     - 16, 16
   * - Synthesized cells (``cells_by_unit.py``; the sign-off's count)
     - 110,210; 110,117
     - 102,323; 102,311
   * - Cells in the lanes, per lane
     - 66,795, 6,680
     - 55,048, 3,440
   * - Registers
     - 14,452
     - 18,902
   * - Standard-cell area on the layout (mm2)
     - 2.019
     - 2.211
   * - Die, core (um)
     - 3078 x 2052, 6.316 mm2
     - 3086.25 x 2057.5, 6.350 mm2
   * - Utilization
     - 61.7%
     - 63.7%
   * - Setup slack, worst (functional, slow)
     - +0.276 ns
     - +0.300 ns
   * - Hold slack, worst
     - +0.126 ns (functional, fast)
     - +0.114 ns (shift, fast); +0.134 ns functional
   * - Mean clock arrival at the slow corner: core, half, quarter, scan (sign-off)
     - 2.59, 2.66, 2.56, 2.57 ns
     - 2.57, 2.72, 2.69, 2.58 ns
   * - Insertion, latest sink, slow (own clock report): core, half, quarter
     - 2.53, 2.63, 2.55 ns
     - 2.56, 2.68, 2.66 ns
   * - Skew within a clock, slow: core, half, quarter
     - 0.22, 0.25, 0.19 ns
     - 0.26, 0.34, 0.18 ns
   * - Crossing pairs, worst (slow, fast)
     - 6,066 pairs; 0.52, 0.17 ns
     - 193,088 pairs; 0.55, 0.15 ns
   * - Clock pin slew, worst (typical)
     - 75 ps
     - 76 ps
   * - Power on the workload (typical)
     - 99.9 mW, 57.1 mW of it in the macros
     - 132.2 mW, 63.5 mW of it in the macros
   * - Static IR drop, VDD and VSS
     - 0.064% (0.76 mV) and 0.044%
     - 0.070% (0.84 mV) and 0.055% (0.66 mV)
   * - Lines and branches covered
     - 100%, 99.6%
     - 100%, 99.6%
   * - Mutants caught, all and control
     - 28 of 30, 20 of 20
     - 27 of 30, 20 of 20

The figures went to ``runs/signoff.csv`` with ``--record``, which later runs
are held to. Power rises with the six lanes more and the core-clock
multipliers, which switch in every core cycle where the earlier products
switched once a quarter cycle.

Surviving mutants
-----------------

Three mutants survive the locked bench, within the bars:

- Bit 3 of the offset that the rotation fix-up multiplies stuck at 1
  (``rtl/rotation_fixup.sv``). The fix-up acts only after an offset write at
  the half edge inside a quarter cycle, which the locked bench makes too
  rarely. It is not equivalent: ``make release-diff`` runs three of its six
  seeds with nearly every write on an offset register, and on a copy with
  this mutant (``make release-diff-bad``, ``fixup_bit3``) it fails. That test
  is the project's own; the sign-off's bench cannot take it, since it holds
  two designs, so the mutant stays a survivor of the locked bench.
- ``CLEAR_DROPS`` bit 14 stuck at 0, and the bank queue entries without
  reset: both equivalent at the ports, as argued in the record of release
  1.0, and unchanged by the lane rework.

Release bars
------------

``signoff run signoff/nzara_dil.toml --release`` ran on the same build after
the recording run, with its own output folder (27 minutes). It ran every
check again, held the figures to the new ``runs/signoff.csv``, and passed:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS nzara_dil: 30 passed; not applicable: frozen, rebuilt, levels, faults

It did not stop on the two rows of ``signoff/pending``. Both,
``window_follow_rate`` and ``queue_drops_uncombined``, are figures of the
project's own queue model (keys without a colon), which no check of the
sign-off command measures. They stay open.

Comparison with release 1.0
---------------------------

In ``signoff-6`` and ``signoff-7`` the comparison took release 1.0's RTL
from the history (``git show`` of ``a921a65``), so it compared two designs
wherever the build folder was. Both logs name 18 renamed files, the count of
release 1.0's RTL, and the copy that ``signoff-7`` kept with its build is
the RTL of ``a921a65`` file for file.

Commit ``e4235ca``, made after this release, takes release 1.0's RTL from a
committed patch instead, applied with ``git apply`` to a copy of ``rtl/`` in
the build folder. In a build folder inside the checkout git finds the
checkout's repository above the copy and skips every file of the patch
without an error, so the comparison runs the design against itself and
passes. In a build folder linked to a folder outside the checkout git finds
no repository and the patch applies. The log tells the two apart by the
number of renamed files, 18 for release 1.0 and 19 for release 2.0, which
adds ``rtl/rotation_fixup.sv``. The record of release 3.0 describes the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.0's RTL from
     - Build folder
     - Renamed files in the log
     - Compared
   * - ``signoff-6``, work tree of ``55d8574``
     - history
     - no matter
     - 18
     - two designs
   * - ``signoff-7``, fresh clone of ``479d8e0``
     - history
     - not stated in this record, no matter
     - 18
     - two designs
   * - CI on a clean clone of ``efff79e`` (15 minutes)
     - patch
     - the clone's own, inside the checkout
     - 19
     - the design with itself

Release 2.0's equality with release 1.0 at every output (6 seeds of 40,000
core cycles) therefore rests on ``signoff-7``, and the CI run on
``efff79e`` adds nothing to it. The faulty copies of ``release-diff-bad``
failed in all three runs, which they also do against an unchanged copy of
the design. The CI clone was not kept, so the count of 19 is the only
record of where its build folder was. The runs of release 2.1 are listed in
its own record.

Not checked, and why
--------------------

- The kit's extra DRC rules are off in this run, as in every whole run over
  10,000 cells; they ran once on this layout in run ``drc-extra-2``, 862
  rules with no marker.
- Metal and active density were not checked, since the block carries no
  fill and the chip fills the die.
- The static drop is taken with ideal supplies at every TopMetal1 strap, so
  it is the block's own share only.
- The rtl check rests 1,851 of 60,441 compare points on 20,000 random
  cycles, among them the lanes' product registers; the comparison with
  release 1.0 covers the same registers through the ports.
- The SRAM macros are black boxes in DRC and LVS.
- Power leaves out glitches, since the activity comes from a run without
  cell delays.
- The queue head latency checker and the comparison with release 1.0 run in
  ``make tests`` and CI only, since the sign-off's bench takes neither a
  bound checker nor two designs.

Rebuild
-------

In a clean checkout of the release commit, next to the sign-off's lock
folder::

    make signoff SIGNOFF_FLAGS=--record    # synthesis to GDS, own checks, whole sign-off (33 minutes)
    make handoff                           # the hand-off views and MANIFEST in build/handoff
    signoff run signoff/nzara_dil.toml --release --out build/signoff/release
    signoff run signoff/nzara_dil_drc.toml --only drc --out build/signoff/drc_extra   # about an hour

Release 1.0 rebuilds the same way from a clean checkout of ``a921a65``.
