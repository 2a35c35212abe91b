First synthesis at full size
============================

Run ``synthesis-1``, RTL of commit ``480475d``, slow corner, 8.0 ns core clock, registers kept as written. It answers review finding R12 with the count by unit.

The netlist holds 136,340 cells, 16,688 of them registers and 342 clock gates, with 1.997 mm2 of standard cells. That is 30% over the planned 105,000. The lanes alone are 89,000 cells, against 75,000 planned, because each lane holds four products (the gain, and three for the rotation of its offset) of about 900 to 1,000 cells each here. An earlier version of this record said five. The crossbar is 13,500 against 10,000, mostly the queue storage (5,500 registers) and the head selects.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Without buffers
     - Registers
     - Plan
   * - 16 spot lanes
     - 89,186
     - 83,234
     - 3,968
     - 75,000
   * - Crossbar and queues
     - 13,546
     - 11,916
     - 5,516
     - 10,000
   * - 8 merge engines
     - 10,512
     - 9,636
     - 2,248
     - 6,000
   * - Geometry unit
     - 6,777
     - 6,282
     - 584
     - 6,000
   * - Registers (AXI)
     - 6,360
     - 5,123
     - 1,256
     - 3,000
   * - Deinterleaver
     - 4,479
     - 4,190
     - 1,202
     - 4,000
   * - Readout
     - 4,054
     - 3,788
     - 1,500
     - 1,000 (with serializer and clocks)
   * - Serializer
     - 1,024
     - 920
     - 363
     -
   * - Outside counter, clocks
     - 246
     - 238
     - 51
     -

The per-unit split is an estimate: synthesis is flat, and ``scripts/cells_by_unit.py`` gives each unnamed cell to the unit of the registers it feeds.

``SPOTS`` stays at 16. The specification's throughput goal (16 samples per quarter cycle) needs all sixteen lanes, and a smaller ``SPOTS`` would cut function to reach a size. The die was sized from this run (floorplan document).

This choice was reversed in run ``synthesis-2``, which sets ``SPOTS`` from the cell count, as the specification sizes the block.
