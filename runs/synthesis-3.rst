SPOTS from the cell count, with the reworked lanes
==================================================

Run ``synthesis-3``: the flow's own synthesis script (``make synth``, and
``make synth SPOTS=N`` for another spot count) at the slow corner and an
8.0 ns core clock, registers kept as written, on the RTL of commit
``076151d`` (lanes with one multiplier each on the core clock, specification
section Lane schedule). The earlier figures are from run ``synthesis-2b`` on
the RTL of release 1.0.

Count and choice of ``SPOTS``
-----------------------------

.. list-table::
   :header-rows: 1

   * - ``SPOTS``
     - Release 1.0 (``synthesis-2b``)
     - Reworked lanes (``synthesis-3``)
     - Registers (``synthesis-3``)
     - Standard cells (``synthesis-3``, mm2)
   * - 10
     - 110,210
     -
     -
     -
   * - 15
     -
     - 97,808
     - 18,394
     - 1.674
   * - 16
     - 136,079
     - 102,323
     - 18,902
     - 1.736

``SPOTS`` = 16 comes nearest the specification's 105,000 cells (2,677
under), so it is the default: ``NZARA_SPOTS`` is 16 in the top, and
``design.json`` passes ``NZARA_SPOTS=16`` to the design and to the bench.
Its lower neighbour, 15, gives 97,808. There is no upper neighbour: the
interface allows 8 to 16 spots, and the package sizes every per-spot
structure (register map, frame slots, serializer groups) for at most 16.
The counts of an earlier state of the same RTL (commit ``9c8d907``, per-lane
half-reset registers and no ``D`` trim) were 102,217 at 16, 98,015 at 15,
94,023 at 14, 90,445 at 13 and 86,397 at 12, and led to the same choice.

Cells by unit at ``SPOTS`` = 16
-------------------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, release 1.0 (``synthesis-2b``, 10 spots)
     - Cells, reworked (``synthesis-3``, 16 spots)
     - Registers (``synthesis-3``)
     - Area (``synthesis-3``, um2)
   * - Spot lanes
     - 66,795 (10 lanes, 6,680 a lane)
     - 55,048 (16 lanes, 3,440 a lane)
     - 6,064
     - 763,316
   * - Rotation fix-up
     -
     - 1,738
     - 68
     - 19,578
   * - Crossbar and queues
     - 13,562
     - 13,449
     - 5,516
     - 350,683
   * - 8 merge engines
     - 10,374
     - 10,333
     - 2,248
     - 191,917
   * - Geometry unit
     - 6,833
     - 6,896
     - 600
     - 92,698
   * - Registers (AXI)
     - 4,027
     - 4,870
     - 1,288
     - 101,259
   * - Readout
     - 4,063
     - 4,116
     - 1,500
     - 99,332
   * - Deinterleaver
     - 3,160
     - 4,441
     - 1,203
     - 87,138
   * - Serializer
     - 1,013
     - 1,038
     - 363
     - 24,290
   * - Outside counter, clocks, top
     - 242
     - 262
     - 52
     - 4,414
   * - Twelve SRAM wrappers
     - 141
     - 132
     - 0
     - 1,809,387
   * - Total
     - 110,210
     - 102,323
     - 18,902
     - 3,544,012

The register file and the deinterleaver grow with ``SPOTS``; the geometry
unit gains the registered sum and difference of sine and cosine and loses
the sine output.

Inside one lane
---------------

``scripts/cells_by_unit.py --inside 'g_lane[0].u_lane'`` counts each cell
with the register that it drives, since only registers and clock gates keep
their names in the netlist. The groups files are ``tests/cases/lane_groups.txt``
(release 1.0) and ``tests/cases/lane_groups_schedule.txt`` (reworked).

.. list-table::
   :header-rows: 1

   * - Function
     - Release 1.0, lane 0 at 10 spots (cells)
     - Reworked, lane 0 at 16 spots (cells)
   * - Sample input register
     - 94
     - 84
   * - Gain product, saturation and dark subtraction
     - 1,185 (first wait stage included)
     - in the products below
   * - Products: one 17 x 17 multiplier with its operand selects, ``U``, ``V``, ``C``, ``D``, ``G`` and the offset sum
     - in position below
     - 1,824
   * - Slot copy
     -
     - 9
   * - Wait stages
     - 69
     - 85
   * - Baseline and intensity
     - 487
     - 540
   * - Rotation products, position adders, window compare and cell registers
     - 4,614
     - 701 (position and window only)
   * - Combining
     - 235
     - 239
   * - Operation output
     - 45
     - 45
   * - Clock gates
     - 11
     - 24
   * - Total
     - 6,740
     - 3,551

The release lane's four products took about 5,500 cells between them (the
three rotation products with their adders in the position group, the gain
product in its own), the reworked lane's one multiplier about 1,600 with its
operand selects and product registers. The lane's registers rose from 248 to
379, as the products and the gain now wait in core registers.

Runs repeat exactly: the same RTL and script gave the same netlist in each
of the layout runs of ``route-5``.
