Release 3.2
===========

Run ``signoff-11``: ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone
of commit ``ad0949d`` with an empty build folder inside the checkout, on 8
jobs. It built release 3.2 from synthesis to GDS (run ``route-8``, trial
11; the DEF is the work tree's, byte for byte), ran the own checks of the
final layout (clock report at both corners and in both modes at the
sign-off's parasitics, utilization, GDS layers, routed-layout check, the
floorplan check and the pin check on the placed and final layouts, the pin
check's four broken copies, the worst paths by interface and cause), the
equivalence of the routed netlist with the RTL, the hand-off views at the
slow, typical and fast corners, the bench on its faulty copies, the own
simulation checks (among them the comparison with release 2.1 and its
failing copies), and then the sign-off command.

The first attempt ran beside CI's run and the extra DRC run of the same
layout. It built the layout and passed every own check, and the sign-off
had passed 22 checks, power the last of them, when the kernel killed its
process for want of memory (38 minutes in). The same command then ran again
in the same build: every stage was up to date, the own checks ran again
and passed, and the sign-off ran whole in 26 minutes, 29 in all.

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 350 s
   PASS  electrical   19 of 19 items passed, 350 s
   PASS  slack        36 of 36 items passed, 353 s
   PASS  clocks       16 of 16 items passed, 810 s
   PASS  lvs          10 of 10 items passed, 989 s
   PASS  drc          3 of 3 items passed, 1196 s
   PASS  rtl          7 of 7 items passed, 1556 s
   SIGNOFF PASS nzara_dil: 30 passed; not applicable: frozen, levels, faults, record

The worst setup path runs from a spot offset register of the register file
(``half_clk``) into the rotation fix-up's product register (``core_clk``),
+0.258 ns at the slow corner. The flow's final timing read the same path at
+0.272 ns, 14 ps better than the sign-off, which is more than the 2.1 ps
residual that ``correlation-1`` found near a miss on trial 2 and more than
the ECO's setup margin of 0.01 ns. The difference lies on a crossing from
the half to the core clock, a group whose endpoints ``correlation-1`` found
within 1.2 ps on average; this one was not followed further. The worst
hold is a reset port into its synchronizer's first stage in shift mode,
+0.067 ns at the fast corner (the flow read +0.069 ns), and in the
functional mode a merge engine's write valid into a bank SRAM, +0.078 ns.

The hand-off's SPEF files equal the sign-off's of the same corner on every
one of 126,489 nets (``scripts/spef_compare.py``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Capacitance, hand-off and sign-off
     - Resistance, hand-off and sign-off
   * - slow (x1.12)
     - 1,625.8 pF
     - 24,540 kohm
   * - typical
     - 1,451.6 pF
     - 24,540 kohm
   * - fast (x0.88)
     - 1,277.4 pF
     - 24,540 kohm

Release 3.1's hand-off carried 5.74 Mohm and 1,400 pF at both corners.

Release bars
------------

``signoff run signoff/nzara_dil.toml --release`` ran on the same build after
the recording run, with its own output folder (run ``signoff-11r``,
29 minutes):

.. code-block:: text

   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 481 s
   PASS  slack        36 of 36 items passed, 483 s
   PASS  clocks       16 of 16 items passed, 922 s
   PASS  lvs          10 of 10 items passed, 958 s
   PASS  drc          3 of 3 items passed, 1010 s
   PASS  rtl          7 of 7 items passed, 1731 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS nzara_dil: 31 passed; not applicable: frozen, levels, faults

It held the figures to the new ``runs/signoff.csv``.

The one row of ``signoff/pending`` in the release commit besides
``window_follow_rate`` is ``core_insertion``, release 3.1's miss, which
release 3.2 closes; the row leaves ``signoff/pending`` with this record.

CI ran on a clean clone of ``ad0949d`` with an empty ``HOME`` and passed in
28 minutes, beside the release build's first attempt and the extra DRC run.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.1 (``signoff-10``, ``parasitics-1``)
     - Release 3.2 (``signoff-11``)
   * - Pins, ``REVISION``
     - designed map, 0x03010000
     - the same map, 0x03020000
   * - Synthesized cells (sign-off's count)
     - 101,874
     - 101,862
   * - Cells on the layout
     - 124,733
     - 126,603
   * - Utilization
     - 63.83%
     - 63.92%
   * - Setup and hold slack, worst
     - +0.276 ns, +0.058 ns
     - +0.258 ns, +0.067 ns
   * - Latest register, slow: core, half, quarter (sign-off's parasitics)
     - 3.040, 3.101, 3.029 ns
     - 2.783, 2.885, 2.839 ns
   * - Mean clock arrival, slow (sign-off's figure): core, half, quarter
     - 2.86, 2.94, 2.83 ns
     - 2.619, 2.779, 2.690 ns
   * - Skew, slow: core, half, quarter, scan
     - 0.46, 0.49, 0.31, 0.50 ns
     - 0.42, 0.45, 0.29, 0.45 ns
   * - Crossing pairs, worst (slow, fast)
     - 0.468, 0.219 ns
     - 0.335, 0.240 ns
   * - Port skew, worst (sign-off)
     - 0.325 ns
     - 0.332 ns
   * - Clock slew at the clock pins, typical (sign-off)
     -
     - 81 ps
   * - Power on the workload (typical)
     - 132.7 mW, 63.6 mW of it in the macros
     - 132.7 mW, 63.6 mW of it in the macros, 15.4 mW in the clock trees
   * - Static IR drop, worst rail
     - 0.053%
     - 0.070% (0.84 mV)
   * - Mutants caught, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

The mean arrivals of release 3.1 are the sign-off's own figures of
``parasitics-1``; the clock report there gives 2.855 ns for the core clock.
The two mutants that survive are those of every release, the
``CLEAR_DROPS`` counter's bit 14 and the unreset queue entries, both
equivalent at the ports (record of release 1.0). The synthesized cell count
moved by 12 with the changed constant of ``REVISION``; the netlist is proved
equal to the RTL (``equiv``, ``rtl``).
