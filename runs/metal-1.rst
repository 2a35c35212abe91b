Metal-only fix rehearsed on release 3.2
=======================================

Run ``metal-1`` rebuilds four logic gates out of spare gates and moves bit 7
of ``REVISION.METAL`` to the tie-high cell of its pair, on release 3.2's
final layout (commit ``ad0949d``, as ``make layout`` rebuilds it) and on
metal alone. The rehearsal is never handed off. Its RTL patch sets
``REVISION_METAL`` to 0x80, so the block reads 0x03020080, a value that
the interface document reserves for rehearsals. The four gates keep the
block's function, so the testbench and the equivalence check judge the
wiring, and the sign-off's ``[frozen]`` check judges that nothing else
moved.

Reach of the spares
-------------------

``scripts/spare_reach.py`` reads the final DEF, the LEF views, the slow
Liberty and the slow SPEF, and measures every logic gate against the
nearest spare of each kind in any group. Logic gates are the standard cells
that are not registers, clock-tree cells (traced from ``core_clk`` and
``scan_clk``), hold delay cells, tie cells, antenna diodes, fill, macros or
spares: 97,984 of 326,695 components, 53,807 of them of a kind that a spare
group holds.

The detour model takes a gate at distance ``d`` (Manhattan, cell centre to
cell centre) from its spare to gain ``d`` of wire on its output net and on
each input net. Its cost is the spare's delay at its new input slew and load,
plus the Elmore delay of the added wire, plus the extra delay of each input's
driver at its added load, less the old gate's delay. The wire figures come
from the slow SPEF over 60,001 routed nets: 0.453 ohm/um and 0.1851 fF/um
of wire, and 63.6 ohm of vias for each added connection (the vias carry 80%
of a net's resistance at the technology LEF's cut values).

Reach of a ``_1`` spare, as detour ``d`` in um, for the median output net
(15.2 um of wire, 5.55 fF of pins), inputs driven by ``sg13g2_buf_1``:

.. list-table::
   :header-rows: 1

   * - Spare
     - Within the slew limit (2.51 ns)
     - Within 0.1 ns
     - 0.25 ns
     - 0.5 ns
     - 1.0 ns
   * - inv
     - 1,915
     - 43
     - 105
     - 212
     - 428
   * - nand2
     - 1,369
     - 36
     - 89
     - 180
     - 363
   * - nor2
     - 1,013
     - 32
     - 79
     - 160
     - 322
   * - xor2
     - 1,007
     - 31
     - 80
     - 165
     - 338
   * - xnor2
     - 1,005
     - 36
     - 85
     - 167
     - 328
   * - mux2
     - 2,104
     - 42
     - 110
     - 237
     - 501
   * - a21oi
     - 1,004
     - 32
     - 79
     - 160
     - 321
   * - o21ai
     - 859
     - 29
     - 73
     - 147
     - 295

The slew limit is never the bound: 99.9% of the gates of a spare's kind lie
within it, and 99.7% within the spare's 0.3 pF capacitance limit. Slack is
the bound. The median gate lies 111 um from its nearest spare of the same
kind, and 4.4%, 24.6%, 59.8% and 89.8% of them lie within a cost of 0.1,
0.25, 0.5 and 1.0 ns. By unit (the unit that the placement's search gives a
cell, as for the spare split):

.. list-table::
   :header-rows: 1

   * - Unit
     - Gates of a spare's kind
     - Within 0.1 ns
     - 0.25 ns
     - 0.5 ns
     - 1.0 ns
     - Median and largest d, um
   * - merge engines, each of eight
     - 343 to 414
     - 0.0 to 7.4%
     - 2.4 to 31.9%
     - 20.8 to 68.1%
     - 58.3 to 99.1%
     - 106 to 277, 293 to 421
   * - lanes, each of sixteen
     - 2,057 to 2,191
     - 1.9 to 7.6%
     - 14.6 to 34.6%
     - 33.9 to 71.0%
     - 80.3 to 97.7%
     - 88 to 173, 380 to 559
   * - register file
     - 1,619
     - 5.3%
     - 35.5%
     - 81.7%
     - 99.7%
     - 112, 342
   * - crossbar
     - 5,466
     - 7.5%
     - 33.2%
     - 68.2%
     - 95.2%
     - 101, 481
   * - deinterleaver
     - 2,263
     - 4.2%
     - 22.5%
     - 57.5%
     - 87.5%
     - 123, 576
   * - geometry
     - 4,619
     - 3.6%
     - 20.1%
     - 63.7%
     - 98.0%
     - 101, 321
   * - readout
     - 1,441
     - 2.8%
     - 15.0%
     - 51.3%
     - 92.2%
     - 147, 419
   * - rotation fix-up
     - 939
     - 1.8%
     - 20.8%
     - 64.5%
     - 100%
     - 111, 196
   * - serializer
     - 276
     - 0.0%
     - 3.6%
     - 18.1%
     - 51.8%
     - 272, 551
   * - all
     - 53,807
     - 4.4%
     - 24.6%
     - 59.8%
     - 89.8%
     - 111, 576

The gate farthest from any spare is ``rebuffer23019`` (``sg13g2_buf_2``, a
scan-input buffer of the crossbar by the south edge), 591.5 um from
``spare_crossbar_1_inv_0``. The far corners of the block (the serializer by
the south edge and the deinterleaver's north-west corner) lie 550 to 590 um
from any group. The model leaves out changes that take two spares, and it
takes every input slew as 0.1 ns.

Choice of the changes
---------------------

The changes were chosen before the stage ran, from the reach table and the
slack through each candidate gate. ``make metal-candidates``, written once
the rules were settled, repeats the choice: it writes the reach table
(``scripts/spare_reach.py``), times every gate of the four regions through
its output in one session a corner at the final extraction
(``eco/gate_slack.tcl``, setup at the slow corner and hold at the fast one)
and applies these rules (``eco/metal_candidates.py``), which give the four
gates below:

- a gate is eligible when it is of a kind that a group holds, lies within
  the slew and capacitance limits at its nearest spare of that kind (in any
  group, by floor position), and its estimated cost is 0.1 ns or more below
  the setup slack through it (the sign-off reads crossings from the divided
  clocks 10 to 14 ps worse than the flow, see below, which the 0.1 ns
  covers);
- every change rebuilds a gate with two inputs or more, so that more than
  one input net is rewired;
- lane: the lane with the most logic gates within 200 um of the die's
  centre (``g_lane[13]``), its least-slack path that has an eligible gate,
  and on it the eligible gate nearest its spare;
- merge engine: the merge-engine gates of the north-east bank channel, their
  least-slack path that has an eligible gate, and on it the eligible gate
  farthest from its spare, so that one change stands at the largest
  distance that the estimate allows;
- readout: the readout gates within 200 um of the east edge, and the
  eligible one nearest its spare;
- deinterleaver: its gates west of x = 450 um, in the delay-line channels,
  their least-slack path that has an eligible gate, and on it the eligible
  gate nearest its spare.

The merge engine's least-slack path (0.671 ns, into bank 7's SRAM enable)
has one gate in the channel and no eligible one, so the rule takes the next,
bank 7's sum from ``merge_sum[2]`` into ``write_data[10]`` through the
carry chain (0.901 ns).

.. list-table::
   :header-rows: 1

   * - Change
     - Gate, cell, place (um)
     - Spare, distance
     - Setup slack through it, estimated cost
   * - ``lane13_xnor2``
     - ``_136430_``, ``sg13g2_xnor2_1``, 1303.7, 1067.8
     - ``spare_lane13_1_xnor2``, 38.8 um
     - 0.490 ns, 0.176 ns
   * - ``bank7_a21oi``
     - ``_115352_``, ``sg13g2_a21oi_2``, 2558.9, 1763.4
     - ``spare_bank57_1_a21oi``, 230.2 um, a ``_1`` for a ``_2``
     - 0.901 ns, 0.797 ns
   * - ``readout_nand2``
     - ``_138364_``, ``sg13g2_nand2_1``, 3001.4, 1453.4
     - ``spare_readout_3_nand2``, 25.0 um
     - 1.276 ns, 0.085 ns
   * - ``deinterleaver_o21ai``
     - ``_085684_``, ``sg13g2_o21ai_1``, 309.8, 735.2
     - ``spare_delay01_0_o21ai``, 63.1 um
     - 0.641 ns, 0.218 ns
   * - ``revision_bit7``
     - ``u_axi_regs.g_metal[7].u_tie``, tie-low to tie-high
     - the pair's own tie-high, beside it
     - constant

The lane's path runs from ``u_geometry.cosine[2]`` (quarter clock) into
``g_lane[13].u_lane.gained_core_q[10]``, and the deinterleaver's from
``beat_valid_q`` into delay line 2's SRAM address. Hold slack through the
four gates was 0.163 ns or more at the fast corner. The bank 7 change puts
a ``_1`` spare in place of a ``_2`` gate.

The 14 ps come from tracing release 3.2's worst setup path at the sign-off
(+0.258 ns, which the flow reads as +0.272 ns). The sign-off takes the slew
at the three clock muxes' outputs as the worst over all their input arcs,
the select arc from ``test_mode`` included, and that net is slow (one
``sg13g2_buf_2`` for six loads and 0.23 pF, 0.82 ns at the select pins).
The layout tool drops the arc from a pin that case analysis holds
constant, so it reads a sharper clock edge at the half and quarter clocks'
roots. On the release layout, the half clock starts 13.2 ps later at the
sign-off (5.1 ps in the divider's clock-to-output, 8.1 ps in the first tree
buffer), and the 48 setup endpoints within 0.5 ns that read more than
2.1 ps better in the flow are all crossings from a divided clock, 10 to
13.9 ps better. In a session set up like the sign-off's, which gives
exactly +0.258233 ns, removing only those select arcs gives +0.2716 ns,
against the flow's +0.2719 ns. The cure belongs in the flow (a buffer for
the select net at the muxes, or a repair of its slew), and it waits for the
next base layout, since a change to ``flow/`` would rebuild the tree stage.

Each rebuild moves the spare's inputs from its group's tie net to the old
gate's input nets and the old gate's output net to the spare's output, and
leaves the old gate in place with its output open. The revision bit swaps
the two cells of its pair: the tie-high takes the bit's net, and the
tie-low takes the tie-high's former net of one pin. ``eco/metal_plan.tcl``
lists every pin move.

The metal-only stage
--------------------

``make metal-layout`` first checks that release 3.2's final DEF, as
``make layout`` rebuilds it, has its recorded checksum, and then runs
``eco/metal_fix.tcl``, ``eco/splice_def.py`` and ``eco/metal_finish.tcl``:

#. A layout session reads the DEF, makes the pin moves, and turns every
   other routed net into a special net whose wires are its old shapes, so
   that the router treats them as fixed. The changed nets lose their wires
   and are routed again on Metal1 to Metal4. The session stops if a net
   would exceed the fanout limit of 8, or if the count of nets whose wiring
   changes differs from the plan's.
#. The splice takes release 3.2's DEF line for line and replaces the
   entries of the changed nets in its NETS section with the session's.
   Components, pins and special nets must equal the start's, and each held
   net must keep its pins, or the splice stops (``make metal-splice-bad``
   shows it stop on a held net with a pin added and on a moved cell).
#. A second session reads the spliced DEF, counts the router's markers,
   unrouted nets and antenna violations over the whole layout, writes the
   database and netlists, and extracts the layout as the sign-off does.
   Final timing in both modes at both corners, GDS and picture follow as in
   the flow's last stage.

The stage adds, removes, moves and resizes no cell, fill and antenna diodes
included.

A first run with every other net held left two shorts, both where the
router enters a pin: the revision pair's tie-high output, which four held
Metal2 wires cover on every track over the cell (x = 826.08 to 827.52 um),
and input ``A2`` of ``spare_delay01_0_o21ai``, under a held Metal2 wire.
Along their routes the changed nets kept clear of the held wires, but at
these two pins the router placed its via under one and reported no
violation, and a second routing pass that saw both left them after 43
iterations. The plan therefore releases the held wire over each of the
two pins, ``net12482`` and
``u_deinterleaver.g_buffer[0].g_spot[8].g_used.sample_q[3]``, which are
routed again with the changed nets. With them the wiring of 21 nets
changes: 14 inputs and outputs of the rebuilt gates, the four tie nets,
the revision bit's net and the two released nets. The tie-low's net of one
pin has no wire either way.

The changed nets keep to Metal4. The first runs routed them on Metal1 to
Metal4 and held Metal5 and ``Via4`` in ``[frozen]``, which failed
(``signoff run --only frozen,goals``), since two input nets of the readout
change had Metal5 wire in release 3.2 and lose it when rerouted below
Metal5. Routed up to Metal5 instead, with only the grid's layers held, the
merge engine's change missed setup by 0.030 ns at the slow corner, where
kept to Metal4 it leaves +0.025 ns; the two runs differ in the top layer
alone, and we did not trace which of its nets made the difference. The
rehearsal therefore routes on Metal1 to Metal4 and holds only the grid's
layers, and Metal5 and ``Via4`` change where the readout's two nets lost
their Metal5 wire.

Sign-off configuration
----------------------

``signoff/nzara_dil_metal.toml`` (name ``nzara_dil-metal``) includes the
release's limits and common settings, reads the rehearsal's layout in
``build/metal/final`` and the synthesis of the patched RTL in
``build/metal/synth``, and runs the bench of the patched testbench
(``eco/design.json``). Its ``[frozen]`` table starts from release 3.2's
final DEF and keeps ports, pins, pin order, outline, clock tree and base
layers, with the grid's ``TopVia1`` and ``TopMetal1`` held and the chip's
``TopVia2`` and ``TopMetal2`` held empty. Its goals are zero cells added,
removed, moved and resized, and exactly 21 nets rerouted.

Results
-------

The stage ran in 235 s on 8 threads, with no router marker, unrouted net
or antenna violation over the whole layout. Slack is the flow's, one corner
a session at each layout's own extraction (``make metal-paths``), worst
setup at the slow corner and worst hold at the fast corner in the
functional mode, through the rebuilt gate's output:

.. list-table::
   :header-rows: 1

   * - Change
     - Nets rerouted, wire added
     - Setup before, after
     - Cost measured, estimated
     - Hold before, after
   * - ``lane13_xnor2``
     - 3 and the tie net, +88.6 um
     - 0.490, 0.143 ns
     - 0.347, 0.176 ns
     - 0.556, 0.606 ns
   * - ``bank7_a21oi``
     - 4 and the tie net, +898.4 um
     - 0.901, 0.025 ns
     - 0.876, 0.797 ns
     - 0.417, 0.624 ns
   * - ``readout_nand2``
     - 3 and the tie net, +123.3 um
     - 1.276, 1.069 ns
     - 0.207, 0.085 ns
     - 0.580, 0.651 ns
   * - ``deinterleaver_o21ai``
     - 4 and the tie net, +226.4 um
     - 0.641, 0.462 ns
     - 0.179, 0.218 ns
     - 0.163, 0.215 ns
   * - ``revision_bit7``
     - 1, +0.2 um
     - constant
     -
     -
   * - released nets
     - 2, +18.8 um
     - 3.652, 3.619 ns and 7.029, 7.027 ns
     -
     - 0.537, 0.549 ns and 0.182, 0.183 ns

The router touched these nets (``build/metal/route/metal_fix.rpt``): for
the lane ``_053915_``, ``_053916_``, ``_053918_`` and
``spare_lane13_1_low_1``; for the merge engine ``_026947_``, ``_026948_``,
``_032839_``, ``_032840_`` and ``spare_bank57_1_low_1``; for the readout
``net19969``, ``_031911_``, ``_055852_`` and ``spare_readout_3_low_0``; for
the deinterleaver ``u_deinterleaver.in_frame_q``,
``u_deinterleaver.beat_slot0_q``, ``net18388``, ``_003156_`` and
``spare_delay01_0_low_2``; for the revision bit ``_005586_``; and the two
released nets. In all, 21 nets carry 2,622 um of wire and 260 vias,
against 1,267 um and 188 vias in release 3.2. The tie nets lose the spares' branches, and the
deinterleaver group's third tie net keeps its tie cell alone. The worst
setup and hold through every net whose wiring changed, in both modes and
at both corners, are in ``make metal-paths``; the least are 0.025 ns of
setup (the merge engine's nets) and 0.183 ns of hold (the released
deinterleaver net). Over the whole layout the flow reads setup +0.025 ns
(release 3.2: +0.272 ns) and hold +0.078 ns functional, +0.069 ns shift,
as before.

The estimate was 18% high for the deinterleaver and 10 to 144% low for the
others. The routed detours were about as long as the estimate assumed (for
the merge engine 227 to 235 um on each input net for 230 um), so the wire
is not the cause. The lane's path shows where it went: the
``sg13g2_o21ai_1`` that drives one of the spare's inputs slowed from 0.246
to 0.414 ns under the added load, and its output slew rose from 0.174 to
0.348 ns, which slowed the spare from 0.237 to 0.374 ns. The model takes
every driver's input slew as 0.1 ns and misses such a chain of weak cells.
A fix should be planned with the measured cost of a similar change, or
timed after its pin moves on estimated wires before the route.

The clock report of the rehearsal's layout equals release 3.2's within
1 ps at both corners in both modes: latest core register 2.784 ns (2.783),
half clock 2.886 ns (2.885), quarter 2.839 ns, scan clock 2.801 ns (2.800),
skews within 1 ps, crossing pairs 0.335 ns slow. No clock net's wiring
changed (the splice keeps their lines of the DEF, and ``[frozen]``
``clock_tree`` passes); we did not trace which new wire adds the 1 ps.

The rehearsal's own checks (``make metal-checks``, 10 minutes): the
splice stops on its two faulty copies, and the stage on a copy of the plan
one net short (``make metal-plan-bad``, added after ``signoff-12``); the routed-layout check passes and
fails on its faulty copy; the netlist equals the patched RTL (equivalence,
about 6 minutes, where release 3.2's takes one); the patched bench passes
and fails on its copy with ``METAL`` = 0x81
(``REVISION read 0x03020081 expected 0x03020080``); the comparison with
release 2.1 passes its four seeds of 250,000 core cycles (8,074 reads of
``REVISION`` among 75,492 reads) and fails on the release's own RTL;
utilization 63.92% and the GDS layers pass.

Scratch trials
--------------

Two cases beyond the estimated reach ran as the same stage on a copy of
the database (``eco/trials/``, ``make metal-paths METAL_DIR=FOLDER
METAL_PLAN=eco/trials/NAME.tcl``), and neither is kept:

.. list-table::
   :header-rows: 1

   * - Trial
     - Gate, spare, distance
     - Wire added
     - Setup before, after
     - Routing
   * - forwarding loop
     - ``_115085_`` (``sg13g2_nand2_1``) of bank 5's loop from ``write_data[2]`` to ``write_data[19]``, ``spare_readout_3_nand2``, 230.9 um; estimated cost 0.971 ns, within 0.04 ns of its slack
     - +611.9 um on 3 nets and the tie net
     - 1.007, -0.064 ns (cost 1.071 ns)
     - clean, 303 s
   * - farthest gate
     - ``rebuffer23019`` (``sg13g2_buf_2``, ``scan_in[13]``'s input buffer by the south edge) from both inverters of ``spare_crossbar_1``, 591.5 um; no estimate for two spares
     - +687.3 um on 3 nets, a new net between the inverters, and the tie net
     - 2.448, 1.366 ns (cost 1.082 ns)
     - clean, no antenna violation, 247 s

The forwarding loop misses setup by 0.064 ns at the slow corner, so a gate
of the merge engine's loop 230 um from its spare cannot be rebuilt: the
estimate's 0.1 ns margin is too small at that distance. The farthest gate
routes and meets timing, on a scan-input path with 2.4 ns of room, and its
hold slack rises by 0.295 ns.

Sign-off
--------

``signoff run signoff/nzara_dil_metal.toml --record`` on the stage's
layout gave SIGNOFF PASS with 30 checks (rebuilt, levels, faults and record
not applicable, the record being written) in 35 minutes, as long as a
release's run. Its figures, now the rehearsal's rows in ``signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.2 (``signoff-11``)
     - Rehearsal
   * - ``[frozen]``: cells added, removed, moved, resized; nets rerouted
     -
     - 0, 0, 0, 0; 21 (goal: exactly 21)
   * - ``[frozen]`` items: ports, pins, pin order, outline, clock tree, base layers, ``TopVia1``, ``TopMetal1``, ``TopVia2``, ``TopMetal2``
     -
     - 10 of 10 unchanged
   * - Worst setup slack (functional, slow)
     - +0.258 ns
     - +0.025 ns (bank 7's carry chain, through the spare)
   * - Worst hold slack (shift, fast; functional, fast)
     - +0.067, +0.078 ns
     - +0.067, +0.078 ns
   * - Latest core register, port skew, clock slew (typical)
     - 2.783 ns, 0.332 ns, 81 ps
     - 2.784 ns, 0.333 ns, 81 ps
   * - Power on the workload, static IR drop
     - 132.7 mW, 0.070%
     - 132.7 mW, 0.070%
   * - Wire, vias, router violations, DRC, LVS
     - 8.928 m, 0, 0, pass
     - 8.929 m, 0, 0, pass
   * - Equivalence with the synthesis of the patched RTL
     - against release 3.2's synthesis
     - pass (101,884 cells synthesized)
   * - Bench (patched), coverage, mutants
     - pass
     - pass: 16 items; lines 100%, branches 99.6%; 28 of 30 and 20 of 20

A clean ``make signoff SIGNOFF_FLAGS=--record`` of commit ``26a2d44`` in a
fresh clone (run ``signoff-12``, 100 minutes) rebuilt release 3.2 and gave
its figures again (SIGNOFF PASS, 30 checks, setup +0.258 ns, hold
+0.067 ns), then ran the rehearsal's stage (220 s), its own checks and its
sign-off, which gave the same DEF byte for byte and SIGNOFF PASS with 30
checks; the rehearsal's part took 44 minutes. The run ends with::

    release 3.2, signoff/nzara_dil.toml: SIGNOFF PASS nzara_dil: 30 passed; not applicable: frozen, levels, faults, record
    metal rehearsal, signoff/nzara_dil_metal.toml: SIGNOFF PASS nzara_dil-metal: 30 passed; not applicable: rebuilt, levels, faults, record

A clean ``make signoff`` of commit ``34edd1b`` (run ``signoff-13``, 111
minutes, without ``--record``, so the record check compared both runs'
figures with ``signoff.csv``) ran the faulty-plan check as well and gave
SIGNOFF PASS with 31 checks for release 3.2 and for the rehearsal, the same
figures and the same rehearsal DEF; the rehearsal's part took 55 minutes.
Commits after ``34edd1b`` change documents only.

Not tried
---------

A change that alters the block's function (the four rebuilds keep it, so
the bench and equivalence judge the wiring and the ``REVISION`` constant
only), a hold fix, a fix that needs a register (the groups hold none), a
fix that needs more gates of one kind than a group holds, and a change of
``METAL`` to the next count. No hand-off view was written from the
rehearsal's layout, and no XOR of the base layers between the two GDS files
was made; ``[frozen]`` ``base_layers`` compares cells and places.
