Release 3.1
===========

Run ``signoff-10``: ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone
of commit ``9a0d97a`` with an empty build folder inside the checkout, on 8
jobs. It built release 3.1 from synthesis to GDS (run ``route-7``, trial
7), ran the own checks of the final layout (clock report at both corners,
utilization, GDS layers, routed-layout check, the floorplan check and the
pin check on the placed and final layouts, the pin check's four broken
copies, the worst paths by interface and cause), the equivalence of the
routed netlist with the RTL, the hand-off views with the pin list and the
spare list, the bench on its faulty copies, the own simulation checks (among
them the comparison with release 2.1 and its failing copies), and then the
sign-off command. It took 45 minutes, 34 of them in the sign-off run.

.. note:: The clock figures in this record (insertion, skew, crossing
   pairs) were taken at the flow's parasitics: nominal capacitance at both
   corners and 2 ohm per via cut, where the sign-off takes 1.12 and 0.88
   times the capacitance and the technology LEF's 20 ohm. On release 3.1
   these parasitics read the latest core register 0.17 ns earlier than the
   sign-off's do (``parasitics-1``).

.. code-block:: text

   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 504 s
   PASS  slack        36 of 36 items passed, 518 s
   PASS  clocks       16 of 16 items passed, 1069 s
   PASS  lvs          10 of 10 items passed, 1125 s
   PASS  drc          3 of 3 items passed, 1206 s
   SIGNOFF PASS nzara_dil: 30 passed; not applicable: frozen, levels, faults, record

The DEF that it wrote is the work tree's trial 7, byte for byte. The
``rebuilt`` check compared the committed pin map with the one written from
the final layout, and the pin check passed on both layouts with 402 pins in
7 groups.

A first clean run of commit ``07169e5`` (trial 3) gave SIGNOFF FAIL with 29
checks passed and ``electrical`` failed: two clock buffers drove nine loads
against the limit of eight, after two banks' read clocks had moved onto the
same net, and one net read 3.00 ns of slew against 2.51 ns and one input
buffer 306 fF against 300 fF. ``route-7`` gives the causes and the mends of
commits ``952cee0`` and ``9a0d97a``.

Release bars
------------

``signoff run signoff/nzara_dil.toml --release`` ran on the same build after
the recording run, with its own output folder (run ``signoff-10r``,
26 minutes, beside CI's run on a clean clone for most of it):

.. code-block:: text

   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 495 s
   PASS  slack        36 of 36 items passed, 501 s
   PASS  clocks       16 of 16 items passed, 988 s
   PASS  lvs          10 of 10 items passed, 1253 s
   PASS  drc          3 of 3 items passed, 1300 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS nzara_dil: 31 passed; not applicable: frozen, levels, faults

It held the figures to the new ``runs/signoff.csv`` and did not stop on the
one row of ``signoff/pending``, ``window_follow_rate``, a figure of the
project's own queue model that no check of the sign-off command measures.
It stays open.

After the release commit the routed-layout check (``make check-route``)
also fails on any slew, capacitance or fanout over its limit in the final
layout's reports, which would have stopped the first release run's layout
in CI (commit ``383191f``); it passes on the release layout.

CI ran on a clean clone of ``ab814d9`` (the release commit with the
recorded figures and documents) with an empty ``HOME`` and passed in
22 minutes, beside the release bars' run, and on a clean clone of
``383191f`` (with the limits in the routed-layout check) in 17 minutes,
beside the extra DRC run.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 (``signoff-9``)
     - Release 3.1 (``signoff-10``)
   * - Pins, ``REVISION``
     - placed by the pin placer, 0x03000000
     - designed map held by the pin check, 0x03010000
   * - Synthesized cells (sign-off's count)
     - 102,340
     - 101,874
   * - Cells on the layout
     - 124,827
     - 124,733
   * - Utilization
     - 63.69%
     - 63.83%
   * - Setup and hold slack, worst
     - +0.151 ns, +0.055 ns
     - +0.276 ns, +0.058 ns
   * - Mean clock arrival, slow: core, half, quarter
     - 2.64, 2.72, 2.65 ns
     - 2.70, 2.79, 2.68 ns
   * - Skew, slow: core, half
     - 0.32, 0.57 ns
     - 0.44, 0.43 ns
   * - Crossing pairs, worst (slow, fast)
     - 0.477, 0.247 ns
     - 0.480, 0.154 ns
   * - Port skew, worst (``half_clk``, slow)
     - 0.458 ns
     - 0.325 ns
   * - Power on the workload (typical)
     - 131.3 mW, 63.6 mW of it in the macros
     - 132.7 mW, 63.6 mW of it in the macros
   * - Static IR drop, VDD and VSS
     - 0.081%, 0.045%
     - 0.053%, 0.047%
   * - Mutants caught, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

The worst setup path at sign-off now runs from the deinterleaver's slot
register into a delay-line SRAM's read address (``g_delay[0]``,
+0.276 ns), since the bank read path gained the leaf's delay and the lane
paths read well above it at sign-off. The worst hold path runs from a
deinterleaver register into a delay-line SRAM's write data (``g_delay[1]``,
fast corner). The two mutants that survive are those of every release, the
``CLEAR_DROPS`` counter's bit 14 and the unreset queue entries, both
equivalent at the ports (record of release 1.0). The synthesized cell
count fell by 466 with the one changed constant of ``REVISION``, which
synthesis maps differently; the netlist is proved equal to the RTL
(``equiv``, ``rtl``).

The record check compared nothing in the recording run, which wrote the
new figures into ``runs/signoff.csv``. Against release 3.0's recorded
figures the setup slack moved by 0.125 ns, inside the band of 0.16 ns.

Not checked, and why
--------------------

- The kit's extra DRC rules are off in the sign-off runs; they ran once on
  the release layout in run ``drc-extra-5``.
- Metal and active density were not checked, since the block carries no
  fill and the chip fills the die.
- The static drop is taken with ideal supplies at every TopMetal1 strap, so
  it is the block's own share only.
- The SRAM macros are black boxes in DRC and LVS.
- No metal-only fix was tried on the layout; the floorplan check covers the
  spares and the revision pairs.
- No simulation compares release 3.1 with release 3.0; their RTL differs in
  one constant of ``REVISION``. The comparison with release 2.1 and the
  bench's faulty copies run in ``make signoff`` and CI only, since the
  sign-off's bench takes neither two designs nor a faulty copy.
- Clean rebuilds of releases 3.0, 2.1, 2.0 and 1.0 from their commits were
  not run again.

Rebuild
-------

In a clean checkout of the release commit, next to the sign-off's lock
folder::

    make signoff SIGNOFF_FLAGS=--record    # layout, own checks, sign-off
    signoff run signoff/nzara_dil.toml --release --out build/signoff/release
    signoff run signoff/nzara_dil_drc.toml --only drc -D layout=build/flow/final --out build/signoff/drc_extra
