Bank map ECO
============

Run ``eco-1``: the change from bank map ``M234`` to ``M274`` (release 2.1) as
a scripted stage on release 2.0's routed database, ``make eco-layout`` on 8
threads. The reason is the queue model's encoder jitter runs (queue model
document, section Encoder jitter); the specification (section Banks) and the
interface document (section Changes from release 2.0) say what changes at
the ports.

.. note:: The clock figures in this record (insertion, skew, crossing
   pairs) were taken at the flow's parasitics: nominal capacitance at both
   corners and 2 ohm per via cut, where the sign-off takes 1.12 and 0.88
   times the capacitance and the technology LEF's 20 ohm. On release 3.1
   these parasitics read the latest core register 0.17 ns earlier than the
   sign-off's do (``parasitics-1``).

Start database
--------------

``make layout`` rebuilt release 2.0's database from this checkout. Its
constraints, flow scripts and the synthesis and layout scripts are those of
release 2.0 (commit ``479d8e0``), and the DEF it wrote is the file of run
``route-5``, byte for byte:

.. code-block:: text

   3b0fb61558457ba912742df4ca68a5e337c2fc637fc0127ec8ea26fa00a967fd  build/flow/final/nzara_dil.def
   3b0fb61558457ba912742df4ca68a5e337c2fc637fc0127ec8ea26fa00a967fd  route-5 (release 2.0 build)

This DEF is the ``[frozen]`` start of the ECO's sign-off configuration. The
sign-off reads no database that the layout tool writes (a newer schema), so
the DEF stands for it.

Netlist change
--------------

In the RTL only ``bank_of`` changes (``eco/rtl.patch``): bank bit 1 takes
``cell_y[2]`` as well. The synthesized netlist holds the bank map in five
places, the bank of each of the crossbar's four streams and the bank of a
beat's cells in the readout. ``eco/find_cuts.py`` finds them in the start
netlist by simulation. Each net gets a value over 512 random register
states, which finds the candidates, and each candidate is then checked in
every state of the registers that the function reads (16 states for a
stream, 8,192 for the readout, whose beat is ``beat + loaded``). Each of the
five functions is first formed by one two-input XOR or XNOR, and its copies
reach only the crossbar's queue registers and drop flags, or the readout's
port data. One new XOR into an input of that gate adds ``cell_y[2]``:

.. code-block:: text

   stream0: sg13g2_xor2_1  eco_bank_map_stream0 at (1957.44, 412.02) um, into _086121_/A, y2 from u_serializer.stream_operation[40]
   stream1: sg13g2_xor2_1  eco_bank_map_stream1 at (1989.12, 491.40) um, into _114908_/A, y2 from u_serializer.stream_operation[84]
   stream2: sg13g2_xnor2_1 eco_bank_map_stream2 at (2081.76, 495.18) um, into _086551_/A, y2 from net4565 (complement)
   stream3: sg13g2_xor2_1  eco_bank_map_stream3 at (1568.16, 1130.22) um, into _086539_/A, y2 from u_serializer.stream_operation[172]
   readout: sg13g2_xor2_1  eco_bank_map_readout at (3012.00, 1028.16) um, into _115924_/A, y2 from _033019_

Where a net carries the complement of ``cell_y[2]``, the new cell is an XNOR.
Of the nets that carry it, the stage takes the one with a pin nearest the
gate. Stream 3's gate was placed far from the serializer in release 2.0, so
its new input runs 467 um; every path through the new cells still has 0.61 ns
of setup slack at the slow corner.

The new cells are combinational, so the scan chains stay as they are, and
the clock tree is untouched. Each new cell takes a free site beside its
gate: the stage removes the fill cells there (13 in all) and closes the rest
of each gap with new fill (9). No start cell moved or changed size. Three
nets an edit changed their pins, 15 in all, and their wires were destroyed
before incremental global routing and detailed routing.

Results
-------

The figures below come from the release build (``signoff-8``, commit
``5ffbe43``), whose ECO wrote the same DEF, byte for byte, as the work tree's
last run. The layout tool's slack is on its own extraction, one session with
both corners; the sign-off's on its own extraction, one corner a session.

.. code-block:: text

   start: slow setup 0.148 ns, hold 0.346 ns
   start: fast setup 2.593 ns, hold 0.134 ns
   cells added: 5 logic, 9 fill; fill cells removed: 13
   router markers: 0
   unrouted nets: 0
   antenna violations: 0
   routed: slow setup through the new cells 0.611 ns, whole design 0.148 ns
   routed: slow hold through the new cells 1.224 ns, whole design 0.346 ns
   routed: fast setup through the new cells 4.797 ns, whole design 2.593 ns
   routed: fast hold through the new cells 0.459 ns, whole design 0.134 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (rebuilt start)
     - Release 2.1 (``eco-1``)
   * - Standard cells on the layout, fill cells
     - 125,235; 199,287
     - 125,240; 199,283
   * - Cell area, utilization
     - 2,210,581 um2, 63.67%
     - 2,210,654 um2, 63.67%
   * - Setup, layout tool, functional (slow, fast)
     - +0.148, +2.593 ns
     - +0.148, +2.593 ns
   * - Hold, layout tool, functional (slow, fast); shift (fast)
     - +0.346, +0.134; +0.120 ns
     - +0.346, +0.134; +0.120 ns
   * - Setup and hold, sign-off, worst of both modes and three corners
     - +0.300, +0.114 ns
     - +0.300, +0.114 ns
   * - Crossing pairs, worst (slow, fast)
     - 193,088 pairs; 0.554, 0.154 ns
     - 193,088 pairs; 0.554, 0.154 ns
   * - Insertion, latest sink, slow: core, half, quarter
     - 2.556, 2.677, 2.655 ns
     - 2.556, 2.677, 2.655 ns
   * - Power on the workload (typical)
     - 132.2 mW
     - 132.4 mW
   * - Static IR drop, VDD and VSS
     - 0.070%, 0.055%
     - 0.070%, 0.055%
   * - Router markers, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass

The crossing pairs and the clock report are the same within a picosecond:
the new wires moved three macro clock pin figures by 1 ps, and 657 of the
24,156 core-to-quarter pairs from one bin to the next. No repair was needed,
so the stage has none. It stops if a path through the new cells misses at
either corner, so that a repair could not reach other nets unnoticed.

The sign-off's ``[frozen]`` check against the start DEF:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
           pass ports: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass clock_tree: 0 changes
           pass placement: 0 changes
   figures: cells_added=5 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=23

The goals were set from the plan before the first sign-off run (at most 20
cells added and 20 removed, none moved or resized, at most 25 nets
rerouted). The sign-off counts logic cells only, so the fill that gave way
is not among the removed cells. Of the 23 rerouted nets 15 are the edited
ones, and the router moved 8 neighbours. The ECO's netlist is equal to the
synthesis of the patched RTL (``equiv``: 18,902 registers, 174 outputs and
3,744 macro inputs proved) and to the patched RTL (``rtl``, 1,857 of 60,441
compare points on random cycles, as in release 2.0), and the own equivalence
run (``make eco-equivalence``) proved it equal to the patched RTL in 7
minutes.

What failed on the way
----------------------

- The first edit list came from random states alone, and the readout's
  ``cell_y[2]`` was taken from ``_033018_``. That net is the OR of the two
  inputs whose XOR is ``source_beat[6]``, so it differs only where both are
  high: in 24 of the 8,192 states of the 13 registers, and in none of the 512
  random ones. The
  equivalence run stopped inconclusive and named that net and the new XOR as
  suspects. The exact check in every state of the 13 registers now rejects it
  (43 candidates, 42 kept), and the readout takes ``_033019_``, the XOR of
  the same two inputs.
- The first source choice took the net whose driver was nearest, which gave
  stream 3 a 467 um input from a buffer and stream 2 a 265 um one, and cut the
  slow-corner setup slack through the new cells to +0.129 ns. Taking the net
  with the nearest pin of any kind gave +0.611 ns.
- The sign-off's netlist reader refused a new net named like its cell, so
  the new nets end in ``_out``.

Metal-only version
------------------

Release 2.0 has no spare cells, so this ECO needs new base layers: five
two-input XOR cells (``sg13g2_xor2_1``; an XNOR or an XOR with an inverter
serves where the nearest ``cell_y[2]`` net is inverted), placed within a few
rows of the five gates above: four in the crossbar's region, at about
(1957, 412), (1989, 491), (2082, 495) and (1568, 1130) um, and one beside the
readout at (3012, 1028) um. A metal-only version would need spares of that
kind placed there in the start layout, and ``[frozen]`` would then keep
``base_layers`` as well.
