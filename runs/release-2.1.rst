Release 2.1
===========

Run ``signoff-8``: ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone
of commit ``5ffbe43`` with an empty build folder, on 8 jobs. It rebuilt
release 2.0's database (synthesis to GDS, the DEF byte for byte that of
``route-5``), ran the bank map ECO on it (``make eco-layout``, record
``eco-1.rst``), the own checks of both layouts (clock report at both
corners, utilization, GDS layers, routed-layout check), the ECO's
equivalence with the patched RTL, the hand-off views from the ECO's layout,
the own simulation checks on release 2.0's netlist and the netlist checks
(scan shift, four-state, divider phase) on the ECO's, the comparison of the
ECO with release 2.0 and the failing inputs of the ECO's new bench runs, and
then the sign-off command on both configurations. It took 73
minutes, 49 of them in the two sign-off runs.

.. note:: The clock figures in this record (insertion, skew, crossing
   pairs) were taken at the flow's parasitics: nominal capacitance at both
   corners and 2 ohm per via cut, where the sign-off takes 1.12 and 0.88
   times the capacitance and the technology LEF's 20 ohm. On release 3.1
   these parasitics read the latest core register 0.17 ns earlier than the
   sign-off's do (``parasitics-1``).

.. code-block:: text

   SIGNOFF PASS nzara_dil: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS nzara_dil-eco: 30 passed; not applicable: rebuilt, levels, faults, record

Release 2.0's configuration judges the rebuilt start, and passes as it did
in ``signoff-7``. The ECO's configuration (``signoff/nzara_dil_eco.toml``)
takes the same locked limits and common file, the patched copy of the RTL
and bench, the ECO's layout, and the synthesis of the patched RTL for the
equivalence check. Its ``[frozen]`` table holds the layout to the rebuilt
start's DEF, and its goals bound the ECO's changes:

.. code-block:: text

   PASS  frozen       6 of 6 items passed (ports, pins, pin_order, outline, clock_tree, placement: 0 changes)
   PASS  goals        9 of 9 items passed
           cells_added pass 5 (at most 20)
           cells_removed pass 0 (at most 20)
           cells_moved pass 0 (at most 0)
           cells_resized pass 0 (at most 0)
           nets_rerouted pass 23 (at most 25)
           bench_samples_per_quarter pass 16 (at least 16)

The ECO's bench is the locked bench with the ECO's test patch: its copy of
the map, and the runs ``jitter_drop``, ``fixup_half_edge`` and ``overload``,
which share the entry of ``delay_abort`` since the sign-off takes twelve
entries. All twelve entries pass on the ECO's RTL and on its netlist. With
``fixup_half_edge`` the mutants check catches 28 of 30 (release 2.0: 27),
since the fix-up's mutant (bit 3 of the written offset stuck at 1) no longer
survives. The two survivors are those of every release, the ``CLEAR_DROPS``
counter's bit 14 and the unreset queue entries, both equivalent at the ports
(record of release 1.0).

Release bars
------------

``signoff run signoff/nzara_dil_eco.toml --release`` ran on the same build
after the recording run, with its own output folder (33 minutes). It ran
every check again, held the figures to the new ``runs/signoff.csv``, and
passed:

.. code-block:: text

   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS nzara_dil-eco: 31 passed; not applicable: rebuilt, levels, faults

It did not stop on the one row of ``signoff/pending``,
``window_follow_rate``, a figure of the project's own queue model (a key
without a colon), which no check of the sign-off command measures. It stays
open.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (``signoff-7``)
     - Release 2.1 (``signoff-8``, configuration ``nzara_dil-eco``)
   * - Bank map
     - ``M234``
     - ``M274``
   * - Synthesized cells (the sign-off's count of the configuration's synthesis)
     - 102,311
     - 102,035 (the patched RTL's own synthesis, for equivalence only)
   * - Cells on the layout
     - 125,235
     - 125,240
   * - Setup and hold slack, worst
     - +0.300 ns, +0.114 ns
     - +0.300 ns, +0.114 ns
   * - Mean clock arrival, slow: core, half, quarter
     - 2.57, 2.72, 2.69 ns
     - 2.57, 2.72, 2.69 ns
   * - Crossing pairs, worst (slow, fast)
     - 0.554, 0.154 ns
     - 0.554, 0.154 ns
   * - Power on the workload (typical)
     - 132.2 mW
     - 132.4 mW, 63.6 mW of it in the macros
   * - Static IR drop, VDD and VSS
     - 0.070%, 0.055%
     - 0.070%, 0.055%
   * - Lines and branches covered
     - 100%, 99.6%
     - 100%, 99.6%
   * - Mutants caught, all and control
     - 27 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - rtl check, compare points on random cycles
     - 1,851 of 60,441
     - 1,857 of 60,441

Both configurations' figures went to ``runs/signoff.csv`` with ``--record``;
release 2.0's rows came out as recorded in ``signoff-7``.

Comparisons with releases 2.0 and 1.0
-------------------------------------

The comparison with release 2.0 (``make eco-diff`` and ``eco-diff-held``)
takes the ECO's copy of ``rtl/`` from ``make eco-source``, which applies
``eco/rtl.patch`` with ``patch``, not with ``git apply``. ``patch`` looks
for no repository, and the comparison stops when the copy's
``nzara_pkg.sv`` is the same as the one in ``rtl/``, so every run compared
the ECO with release 2.0 wherever its build folder was. The held run shows
it too, since its 36 moved switches (74 held closes) need two different bank
maps. Its figures (570 windows and 46,283 register reads in 4 seeds of
150,000 core cycles) are the same in every run below and stand.

The comparison with release 1.0 (``make release-diff``, which
``make tests`` runs) compares ``rtl/``, which in this release is still
release 2.0's RTL, with release 1.0. It applies release 1.0's patch with ``git apply`` to
a copy of ``rtl/`` in the build folder, and in a build folder inside the
checkout git skips every file of the patch without an error (record of
release 3.0), so the run compares the design with itself and passes. The
log shows which RTL was renamed, 18 files for release 1.0 and 19 for
release 2.0.

.. list-table::
   :header-rows: 1

   * - Run
     - Build folder
     - ``release-diff``
     - ``eco-diff``
   * - ``signoff-8``, fresh clone of ``5ffbe43``
     - linked to a folder outside the checkout
     - two designs (18 files)
     - two designs (36 moved)
   * - CI on a clean clone of ``75c18e8`` (29 minutes)
     - the clone's own, inside the checkout
     - the design with itself (19 files)
     - two designs (36 moved)
   * - CI on a clean clone of ``1939dea`` (28 minutes)
     - the clone's own, inside the checkout
     - the design with itself (19 files)
     - two designs (36 moved)

This record said only that ``signoff-8`` started from an empty build
folder. Its build was kept outside the clone, and the release 1.0 copy in
it is the RTL of ``a921a65`` file for file, without ``rotation_fixup.sv``,
which ``git apply`` gives only with no repository above the build folder.
The CI clones were not kept, so for them the count of 19 is the only record
of where the build folder was. Release 2.0's equality with release 1.0 was
therefore run again with two designs in ``signoff-8``, and the two CI runs
add nothing to it. A rebuild of ``5ffbe43`` compares two designs only with
the build folder linked outside the checkout, and its log then names 18
renamed files.

Not checked, and why
--------------------

- The kit's extra DRC rules are off in both runs; they ran once on the
  ECO's layout in run ``drc-extra-3``, 862 rules with no marker.
- Metal and active density were not checked, since the block carries no
  fill and the chip fills the die.
- The static drop is taken with ideal supplies at every TopMetal1 strap, so
  it is the block's own share only.
- The SRAM macros are black boxes in DRC and LVS.
- The comparison of the ECO with release 2.0 and the failing inputs of the
  new bench runs run in ``make signoff`` and CI only, since the sign-off's
  bench takes neither two designs nor a faulty copy.
- Release 2.0's configuration was not run with ``--release`` again; its
  release bars passed in ``signoff-7`` on the same layout.

Rebuild
-------

In a clean checkout of the release commit, next to the sign-off's lock
folder::

    make signoff SIGNOFF_FLAGS=--record    # both layouts, own checks, both sign-off runs
    make handoff                           # release 2.1's hand-off views and MANIFEST in build/handoff
    signoff run signoff/nzara_dil_eco.toml --release --out build/signoff/release
    signoff run signoff/nzara_dil_drc.toml --only drc -D layout=build/eco/final --out build/signoff/drc_extra

Release 2.0 rebuilds from a clean checkout of ``479d8e0`` and release 1.0
from ``a921a65``, each with ``make signoff``.
