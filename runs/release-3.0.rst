Release 3.0
===========

Run ``signoff-9``: ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone
of commit ``1d1476d`` with an empty build folder inside the checkout, on 8
jobs. It built release 3.0 from synthesis to GDS (run ``route-6``), ran the
own checks of the final layout (clock report at both corners, utilization,
GDS layers, routed-layout check, the floorplan check on the placed and final
layouts with the spare groups and revision pairs), the equivalence of the
routed netlist with the RTL, the hand-off views with the spare list, the
bench on its faulty copies, the own simulation checks (scan shift,
four-state, divider phase, the workload at four spot counts, queue head
latency, the comparison with release 2.1 and its failing copies, the lane
schedule's assertions), and then the sign-off command. It took 37 minutes, 27 of them in the sign-off run.

.. note:: The clock figures in this record (insertion, skew, crossing
   pairs) were taken at the flow's parasitics: nominal capacitance at both
   corners and 2 ohm per via cut, where the sign-off takes 1.12 and 0.88
   times the capacitance and the technology LEF's 20 ohm. On release 3.1
   these parasitics read the latest core register 0.17 ns earlier than the
   sign-off's do (``parasitics-1``).

.. code-block:: text

   SIGNOFF PASS nzara_dil: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The DEF that it wrote is the one of the work tree's layout, byte for byte
(``route-6``, trial 4 with the clock trim).

A first clean run of commit ``3c556e5``, with the build folder linked to a
cache folder outside the checkout, also gave SIGNOFF PASS with 29 checks in
41 minutes. CI on that commit then failed in ``make release21-diff``: with
the build folder inside the checkout, ``git apply`` took the copy of
``rtl/`` for a subfolder of the checkout's repository and skipped every file
of the patch, so release 2.1's copy held ``REVISION`` and read 0x03000000.
Commit ``1d1476d`` stops git's repository search at the test folder and
checks the patched copy against release 2.1's own checksums. Only
``tests/tests.mk`` and that checksum file changed, so the design files of
the two commits are the same.

Release bars
------------

``signoff run signoff/nzara_dil.toml --release`` ran on the same build after
the recording run, with its own output folder (run ``signoff-9r``,
26 minutes):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 460 s
   PASS  clocks       16 of 16 items passed, 934 s
   PASS  lvs          10 of 10 items passed, 1124 s
   PASS  drc          3 of 3 items passed, 1210 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS nzara_dil: 30 passed; not applicable: frozen, rebuilt, levels, faults

It held the figures to the new ``runs/signoff.csv`` and did not stop on the
one row of ``signoff/pending``, ``window_follow_rate``, a figure of the
project's own queue model that no check of the sign-off command measures.
It stays open.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (``signoff-8``, ECO configuration)
     - Release 3.0 (``signoff-9``)
   * - Bank map, ``REVISION``
     - ``M274`` by ECO, none (reads 0)
     - ``M274`` in the RTL, 0x03000000
   * - Synthesized cells
     - 102,323 (release 2.0's RTL)
     - 102,352
   * - Cells on the layout, spare and revision cells among them
     - 125,240, none
     - 124,827, 892
   * - Utilization
     - 63.67%
     - 63.69%
   * - Setup and hold slack, worst
     - +0.300 ns, +0.114 ns
     - +0.151 ns, +0.055 ns
   * - Mean clock arrival, slow: core, half, quarter
     - 2.57, 2.72, 2.69 ns
     - 2.64, 2.72, 2.65 ns
   * - Crossing pairs, worst (slow, fast)
     - 0.554, 0.154 ns
     - 0.477, 0.247 ns
   * - Port skew, worst (``half_clk``, slow)
     - under 0.5 ns
     - 0.458 ns
   * - Power on the workload (typical)
     - 132.4 mW, 63.6 mW of it in the macros
     - 131.3 mW, 63.6 mW of it in the macros
   * - Static IR drop, VDD and VSS
     - 0.070%, 0.055%
     - 0.081%, 0.045%
   * - Lines and branches covered
     - 100%, 99.6%
     - 100%, 99.6% (832 of 832, 283 of 284)
   * - Mutants caught, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

The worst setup path at sign-off runs from a bank SRAM's read data into its
merge engine (``g_bank[1]``), and the worst hold path from a merge engine's
write valid into its SRAM (``g_bank[7]``, fast corner), whose margin the
flow now keeps at 0.05 ns. The two mutants that survive are those of every
release, the ``CLEAR_DROPS`` counter's bit 14 and the unreset queue entries,
both equivalent at the ports (record of release 1.0).

The record check compared nothing in the recording run. A trial sign-off of
the work tree before the clock trim failed it on the setup slack (0.135 ns
against release 2.1's recorded 0.300 ns, outside its 0.16 ns band) and on
the port skew of ``half_clk`` (0.557 ns); the recording run took the new
figures into ``runs/signoff.csv``.

Not checked, and why
--------------------

- The kit's extra DRC rules are off in the sign-off runs; they ran once on
  the release layout in run ``drc-extra-4``.
- Metal and active density were not checked, since the block carries no
  fill and the chip fills the die.
- The static drop is taken with ideal supplies at every TopMetal1 strap, so
  it is the block's own share only.
- The SRAM macros are black boxes in DRC and LVS.
- No metal-only fix was tried on the layout; the floorplan check covers the
  spares and the revision pairs.
- The comparison with release 2.1 and the bench's faulty copies run in
  ``make signoff`` and CI only, since the sign-off's bench takes neither two
  designs nor a faulty copy.
- Clean rebuilds of releases 2.1, 2.0 and 1.0 from their commits were not
  run again.

Rebuild
-------

In a clean checkout of the release commit, next to the sign-off's lock
folder::

    make signoff SIGNOFF_FLAGS=--record    # layout, own checks, sign-off
    signoff run signoff/nzara_dil.toml --release --out build/signoff/release
    signoff run signoff/nzara_dil_drc.toml --only drc -D layout=build/flow/final --out build/signoff/drc_extra
