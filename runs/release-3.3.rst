Release 3.3
===========

Release 3.3 mends two faults of release 3.2. ``QUEUE_DROPS`` counted the
operations of frames handed to the lanes before a core reset, and no timing
session followed the registers' clear arcs, so the paths from a clearing
register into running domains, which the specification says are timed,
were never timed. This record covers the measurement on release 3.2's
layout (run ``clear-arcs-1``), the trial layouts (run ``route-9``), the
first release layout (``signoff-14``), which missed four limits that
release 3.2 had met, and the release run of the layout that mends them
(``signoff-15``, with the trials of run ``route-10``).

Stale operations
----------------

The bench test ``core_reset_stale`` (entry ``core_reset`` of
``design.json``), written from the interface document, runs the
specification's first constructed overload at 16 spots: 24 frames at full
rate, every spot in one cell that alternates between (20, 0) and (28, 0) of
bank 4, then ``core_rst_n`` low for 16 core cycles just after the 24th
frame's handover. On release 3.2's RTL it reads:

.. code-block:: text

   MISMATCH cycle 6694: QUEUE_DROPS reads 70 (00000046), expected 0

and 16 at 8 spots, 29 at 10 and 49 at 13. The serializer now keeps its
streams off while the clear after a core reset runs (its ``running``
register stays low while ``clearing`` is high), so the lanes' stale
operations no longer reach the queues that the merge engines empty during
the clear. The test then reads 0 in every counter and both buffers empty at
every spot count. ``make bench-bad`` runs it on a copy without the mask and
fails it. Against release 2.1 (``make release21-diff``, 4 seeds of 250,000
core cycles) every output is equal except ``REVISION`` and lower
``QUEUE_DROPS`` answers, in 766, 80, 166 and 0 cycles of the four seeds.
Outside samples of frames handed before a core reset are still counted in
``OUTSIDE_SAMPLES``, once, as without the reset, since the quarter domain
keeps running; the interface document says so.

Paths through the registers' clears
-----------------------------------

The static timer follows a register's ``RESET_B`` to ``Q`` arc only when
``sta_preset_clear_arcs_enabled`` is set, and no constraint file or session
set it. Run ``clear-arcs-1`` rebuilt release 3.2's layout with ``make
layout`` at ``8167044`` and timed it with the arcs switched on
(``scripts/clear_arc_paths.tcl``, functional mode, slow corner):

.. code-block:: text

   mode   corner check   endpoints    failing   worst_ns
   func   slow   setup       38499      12457    -15.314
   func   slow   hold        38499          0       1.25

The worst path ran from the quarter reset's synchronizer through the clear
of a geometry register and 19 ns of the geometry unit's logic into another
register of the same reset. Most misses were of that kind, into registers
that the same reset holds. The rest went into running domains: the half
reset's clears of the spot registers into the lanes (down to -9.25 ns into
a baseline register, -3.8 ns into the gained registers), the core reset's
clears into the memories' inputs (-4.9 ns), the swath outputs (-0.79 ns)
and the lanes (-1.41 ns), and the AXI and scan outputs.

Both modes' constraints now switch the arcs on for a mapped netlist, and
trace each synchronizer's reset net through buffers, inverters and the
test-mode gate to the clears it drives. Paths through a clear into
registers and clock gates that the same reset holds get 8 core cycles;
paths whose first capture the reset masks (the AXI and scan outputs, the
lanes' rotation products, the fix-up's registers, a lane's gained register
from the spot offset and gain registers, and the memories' inputs) get 2.
Every other path through a clear keeps one cycle. The reasons stand in the
constraints and the specification (section Resets). ``make reset-garbage``
runs six bench runs in four states with unknown values injected at the
first edge after each reset where a capture is let go, and measures every
synchronized reset: 18 of 18 runs pass, and four faulty inputs fail
(``make reset-garbage-bad``). Injecting into the held-close counter or the
readout's ``switch_wait`` and ``pending`` corrupts ``CLOSES_HELD`` or stalls
the readout, which is why those paths keep one cycle.

On release 3.3's first layout (``signoff-14``, ``make clear-arcs``):

.. code-block:: text

   func   slow   setup       38499          0      0.069
   func   slow   hold        38499          0      1.062
   func   fast   setup       38499          0      2.267
   func   fast   hold        38499          0      0.486
   shift  slow   setup           0          0       none
   shift  fast   setup           0          0       none

So 38,499 functional endpoints have a path through a clear, none misses,
the worst setup is +0.069 ns (the core reset's synchronizer through a
readout register's clear to ``swath_data[33]``) and the worst hold +0.486
ns at the fast corner. Test mode holds every reset inactive, so the shift
mode has none. ``make clear-arcs-bad`` fails on constraints without the
switch.

Trials and attempts
-------------------

The layout flow is unchanged apart from the spare search below; the
constraints changed between the trials (run ``route-9``).

.. list-table::
   :header-rows: 1

   * - Trial
     - RTL, constraints
     - Result
   * - 1
     - release 3.2's RTL; arcs on, held registers at 16 cycles, trace of the reset nets through ``or2``/``nor2`` only
     - the quarter reset's test-mode gate was mapped as ``nand2b``, so no quarter register counted as held; worst -0.844 ns at the final layout, into the fix-up's product register
   * - 2
     - release 3.3's RTL; every exception at 16 cycles
     - stopped in the ECO, since the exceptions changed
   * - 3
     - held registers at 8 cycles and the masked captures at 2, without the gained register's exception
     - worst -0.485 ns into the gained registers through the gain registers' clears, -0.057 ns into a baseline register; 65.40% utilization
   * - release attempt 1 (``d9d93a4``)
     - as trial 3 with the gained register's exception
     - the clock report stopped on endpoints reached only through a clear (fixed in the report), and the sign-off's timer refused ``get_nets -of_objects`` on a port in every timing session
   * - release attempt 2 (``b6d6453``)
     - the test-mode net by name
     - a sign-off run on trial 3's layout with these constraints: setup -0.089 ns, ``close_toggle`` 0.650 ns ahead of the half clock's mean, 1.30 ns of slew on two delay-line memory enables; synthesis had mapped 108,020 cells
   * - release (``3055986``)
     - the clear arcs on for a mapped netlist only, the spare search widened
     - this record's figures; its sign-off ran again with the constraints of ``7be94fd``

Synthesis reads the constraints before any register has its cell. With the
arcs on there, it could trace no reset net and apply no exception, so it
optimized every path through a clear for one cycle and mapped 108,020 cells
where it now maps 102,107 (release 3.2: 101,862). Its larger netlist was
the cause of trial 3's and the second attempt's area and timing. With the
smaller netlist one crossbar spare group found no free place within 40 rows
and 200 um of its target, so the spare search now goes to 80 rows and 400
um, nearest first.

First layout
------------

Run ``signoff-14``: ``make signoff SIGNOFF_FLAGS=--record`` in a fresh
clone of commit ``3055986`` with an empty build folder, on 8 jobs, beside
CI's run. It built release 3.3 from synthesis to GDS in 23 minutes, ran
every own check of the final layout, the faulty-input runs and the
simulation checks, and then the sign-off command, whose every timing
session stopped on the constraints: the synchronizer's name pattern also
matched the tie cell that the flow names after the synchronizer's clear,
and the sign-off's timer refused the count 2 as the clear-arc switch's
value. The layout tool had taken it as on, so the layout was built with
the arcs timed. Commit ``7be94fd`` takes the synchronizers by their
flip-flop cell and the switch as 0 or 1; read in both tools on this layout
it finds the same clears, masked pins and memory inputs. Run
``signoff-14b`` is the sign-off command on the same build with those
constraints (``signoff run signoff/nzara_dil.toml -j 8 --record``), in
place of the first run's sign-off, which was stopped after 13 minutes:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 612 s
   PASS  slack        36 of 36 items passed, 622 s
   PASS  power        4 of 4 items passed, 715 s
   PASS  lvs          10 of 10 items passed, 1217 s
   PASS  clocks       16 of 16 items passed, 1393 s
   PASS  drc          3 of 3 items passed, 1412 s
   PASS  ir           2 of 2 items passed, 1461 s
   PASS  rtl          7 of 7 items passed, 1832 s
   SIGNOFF PASS nzara_dil: 30 passed; not applicable: frozen, levels, faults, record

The sign-off command passes. Release 3.3 is still not signed off, since
the own checks of limits that it does not judge fail: the clock report (half clock skew 0.670 ns
against 0.6 at the slow corner, scan clock skew 0.849 ns and latest
register 3.194 ns against 3.0 in shift mode, 14 crossing pairs from the
half clock to the core clock up to 0.713 ns against 0.7), the utilization
(64.02% against 64%) and, since it waits for the clock report, the
hand-off, which wrote no views. Every other own check passed: the GDS
layers, the routed-layout check (setup +0.069 ns slow, hold +0.087 ns
fast, no marker, open net, antenna or limit violation), the floorplan and
pin checks with their broken copies, the clear-arc report with its faulty
copy, the worst paths by interface, the equivalence of the routed netlist
with the RTL, the bench on its faulty copies, the reset-garbage runs with
their faulty inputs, and the simulation checks, among them the comparison
with release 2.1 and its failing copies.

The half tree's latest sinks arrived at 3.265 ns where release 3.2's
latest half register arrived at 2.885 ns. Run ``route-10`` traced them to
the tree stage: the crossing-gate script had hung ``close_toggle``'s clock
wire on a ``sg13g2_buf_2`` three levels up, which slowed the 93 sinks below
it by 0.16 ns, and the tree builder had left ``sg13g2_inv_2`` cells on the
long nets of the register file's gated subtrees, which route to 40 to 60%
more capacitance than its estimate. This layout was never handed off.

Release run
-----------

Commit ``c5c6104`` takes a moved crossing register's clock through a tap
buffer beside the tree net's driver and sizes every clock buffer or
inverter whose estimated slew exceeds the leaves' aim one step up after the
trees are built (494 cells in two rounds), and ``90a46fb`` takes the three
met rows out of ``signoff/pending``. The RTL and the constraints are those
of ``7be94fd``. Run ``signoff-15``: ``make signoff SIGNOFF_FLAGS=--record``
in a fresh clone of ``90a46fb`` with an empty build folder, on 8 jobs. It
built the layout from synthesis to GDS in 17 minutes, identical in
every figure to ``route-10``'s trial 5, ran every own check of the final
layout, the faulty-input runs and the simulation checks, all passing, and
then the sign-off command:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 582 s
   PASS  slack        36 of 36 items passed, 584 s
   PASS  lvs          10 of 10 items passed, 1052 s
   PASS  drc          3 of 3 items passed, 1106 s
   PASS  power        4 of 4 items passed, 1168 s
   PASS  clocks       16 of 16 items passed, 1257 s
   PASS  ir           2 of 2 items passed, 1360 s
   PASS  rtl          7 of 7 items passed, 1941 s
   SIGNOFF PASS nzara_dil: 30 passed; not applicable: frozen, levels, faults, record
   make signoff: every step passed

Every own check passed, among them the clock report at both corners in
both modes (below), the utilization (64.00%, 63.997%), the GDS layers, the
routed-layout check, the floorplan and pin checks with their broken copies,
the clear-arc report with its faulty copy, the equivalence of the routed
netlist with the RTL, the bench on its faulty copies, the reset-garbage
runs (18 of 18) with their four faulty inputs, and the simulation checks,
among them the comparison with release 2.1 and its failing copies. The
paths through clears (``make clear-arcs``):

.. code-block:: text

   func   slow   setup       38499          0      0.231
   func   slow   hold        38499          0      1.235
   func   fast   setup       38499          0      2.543
   func   fast   hold        38499          0       0.51
   shift  slow   setup           0          0       none
   shift  fast   setup           0          0       none

The clock report at the sign-off's parasitics:

.. code-block:: text

   clock        corner   sinks      min     mean      max     skew    limit  verdict
   core_clk     slow     13292    2.305    2.592    2.718    0.414    3.000  pass
   half_clk     slow      1288    2.344    2.517    2.666    0.322    3.500  pass
   quarter_clk  slow      4344    2.360    2.519    2.697    0.337    3.500  pass
   scan_clk     slow     18924    2.284    2.550    2.718    0.434    3.000  pass
   core_clk     fast     13292    1.025    1.150    1.236    0.211    3.000  pass
   half_clk     fast      1288    1.003    1.072    1.135    0.132    3.500  pass
   quarter_clk  fast      4344    1.013    1.077    1.149    0.135    3.500  pass
   scan_clk     fast     18924    0.985    1.123    1.237    0.251    3.000  pass

The worst crossing pair differs by 0.488 ns at the slow corner
(``close_toggle`` into the readout's capture gate) and 0.197 ns at the
fast one. ``close_toggle`` moved up two levels through its tap and took no
trim buffer.

The sign-off's worst setup is +0.184 ns (functional, slow: delay-line
memory 2's read data into the deinterleaver's read register), its worst
hold +0.089 ns (functional, fast: bank 7's merge engine write valid into its
SRAM's ``B_MEN``; +0.104 ns in shift mode), the port registers lie within
0.172 ns of their clock's mean (half clock, slow), the clock slew at the
register pins is 80.9 ps at the typical corner, the power on the workload
132.1 mW and the static drop 0.063%. The whole run took 60 minutes, 32 of
them in the sign-off command. ``runs/signoff.csv`` holds its figures.

Release bars
------------

``signoff run signoff/nzara_dil.toml --release`` ran on the same build
after the recording run, with its own output folder (run ``signoff-15r``,
30 minutes, beside CI's run on a clean clone of ``90a46fb``):

.. code-block:: text

   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 544 s
   PASS  slack        36 of 36 items passed, 564 s
   PASS  lvs          10 of 10 items passed, 1096 s
   PASS  power        4 of 4 items passed, 1175 s
   PASS  drc          3 of 3 items passed, 1182 s
   PASS  clocks       16 of 16 items passed, 1232 s
   PASS  ir           2 of 2 items passed, 1356 s
   PASS  rtl          7 of 7 items passed, 1795 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS nzara_dil: 31 passed; not applicable: frozen, levels, faults

It held the figures to the new ``runs/signoff.csv``. The one row of
``signoff/pending``, ``window_follow_rate``, is the project's own.

Hand-off
--------

``make signoff`` made the hand-off views after the clock report (the
``views`` stage, 70 s), and ``make handoff`` on the same build then found
them up to date and checked that all 20 views and the ``MANIFEST`` are
there. Each hand-off SPEF is the flow's final extraction of its corner,
which equals the sign-off's on every one of 126,464 nets (run
``correlation-2``).


Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.2 (``signoff-11``)
     - Release 3.3, first layout (``signoff-14``, ``signoff-14b``)
     - Release 3.3 (``signoff-15``)
   * - ``REVISION``, ``QUEUE_DROPS`` after the first overload and a core reset
     - 0x03020000, 70
     - 0x03030000, 0
     - 0x03030000, 0
   * - Paths through clears, functional endpoints and misses
     - not timed (38,499 and 12,457 in ``clear-arcs-1``)
     - 38,499 and 0
     - 38,499 and 0
   * - Synthesized cells (sign-off's count)
     - 101,862
     - 102,095
     - 102,095
   * - Cells on the layout, utilization
     - 126,603, 63.92%
     - 126,686, 64.02%
     - 126,583, 64.00%
   * - Setup and hold slack, worst (sign-off)
     - +0.258 ns, +0.067 ns
     - +0.093 ns, +0.087 ns
     - +0.184 ns, +0.089 ns
   * - Latest register, slow: core, half, quarter, scan
     - 2.783, 2.885, 2.839, 2.800 ns
     - 2.781, 3.265, 2.956, 3.194 ns
     - 2.718, 2.666, 2.697, 2.718 ns
   * - Skew, slow: core, half, quarter, scan
     - 0.42, 0.45, 0.29, 0.45 ns
     - 0.435, 0.670, 0.313, 0.849 ns
     - 0.414, 0.322, 0.337, 0.434 ns
   * - Crossing pairs, worst (slow, fast)
     - 0.335, 0.240 ns
     - 0.713, 0.168 ns
     - 0.488, 0.197 ns
   * - Port skew, worst (sign-off)
     - 0.332 ns
     - 0.350 ns (half clock)
     - 0.172 ns (half clock)
   * - Power on the workload (typical), static IR drop
     - 132.7 mW, 0.070%
     - 132.2 mW, 0.061%
     - 132.1 mW, 0.063%

Not checked
-----------

The kit's extra DRC rules ran once on this layout and found no marker in 862 rules (``drc-extra-7``). The multicycle paths through clears rest on the reasons in the
constraints and on ``make reset-garbage``, whose injections cover the
resets of six bench runs, not every reset edge. The sign-off's bench build
rejects SystemVerilog's consecutive repetition (``[*16]``), and the
sign-off forbids a bench that reaches inside the design, so the reset
length is measured in the bound reset-garbage module and not in the
sign-off's own bench runs. The tree-stage changes were built with one aim
for the clock cells' slew (the leaves' aim) and one placement; the layout's
utilization lies 0.003 point inside the band (``route-10``).

CI passed on a clean clone of ``90a46fb`` with an empty ``HOME`` in 33
minutes, beside ``signoff-15r``.
