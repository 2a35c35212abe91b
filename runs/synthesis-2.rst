SPOTS from the cell count
=========================

Runs ``synthesis-2a`` and ``synthesis-2b``, the flow's own synthesis script at the slow corner and an 8.0 ns core clock, registers kept as written, 8 threads. ``SPOTS`` is the block's sizing parameter (8 to 16, throughput in proportion), and we set it to the value whose netlist comes nearest the specification's 105,000 cells. The first synthesis (run ``synthesis-1``) had skipped that step and stayed at 16.

Run ``synthesis-2a`` took the RTL of commit ``58ee1e8``. There the lanes above ``SPOTS`` were still instantiated with their inputs tied low, and each of them kept 232 registers and about 850 cells, because synthesis keeps registers as written. Those cells serve no function, so the top now leaves such lanes out and ties their outputs low (commit ``e0657db``). Run ``synthesis-2b`` took that RTL.

.. list-table::
   :header-rows: 1

   * - ``SPOTS``
     - Cells, unused lanes kept (2a)
     - Cells, unused lanes left out (2b)
     - Registers (2b)
     - Standard cells (2b, mm2)
   * - 10
     - 104,409
     - 110,210
     - 14,452
     - 1.638
   * - 11
     - 110,056
     - 117,167
     - 14,825
     - 1.715
   * - 12
     - 115,608
     - 112,165
     - 15,198
     - 1.695
   * - 16
     -
     - 136,079
     - 16,690
     - 1.991

``SPOTS`` = 10 comes nearest in both runs, so it is the default (``NZARA_SPOTS`` in the top). ``make SPOTS=16`` builds the 16-lane variant in a folder of its own, and the bench still runs at 8, 10, 13 and 16.

The counts do not grow evenly with ``SPOTS``. In run 2b a lane takes about 6,700 cells at 10 and 11 spots, but 5,600 at 12 and in run 2a. The synthesis spends area on the paths from the spot registers (half clock) through the rotation products to the lane's accept register (quarter clock), which end with about 0.2 ns of slack in every run, and the structure it picks for them differs from netlist to netlist. Repeating a run gives the same netlist, also at another thread count, so this is not noise between runs. We take the counts as they are and did not tune the script to move them.

Cells by unit at ``SPOTS`` = 10 (run 2b):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Without buffers
     - Registers
     - Area (um2)
   * - 10 spot lanes
     - 66,795
     - 64,314
     - 2,480
     - 735,651
   * - Crossbar and queues
     - 13,562
     - 11,962
     - 5,516
     - 353,906
   * - 8 merge engines
     - 10,374
     - 9,521
     - 2,248
     - 193,021
   * - Geometry unit
     - 6,833
     - 6,337
     - 584
     - 91,579
   * - Registers (AXI)
     - 4,027
     - 3,474
     - 824
     - 70,633
   * - Readout
     - 4,063
     - 3,799
     - 1,500
     - 99,635
   * - Deinterleaver
     - 3,160
     - 2,998
     - 885
     - 63,568
   * - Serializer
     - 1,013
     - 915
     - 363
     - 23,773
   * - Outside counter, clocks, top
     - 242
     - 215
     - 52
     - 4,233
   * - Twelve SRAM wrappers
     - 141
     - 139
     - 0
     - 1,809,477

The crossbar's area includes the queue storage. The SRAM wrappers' area is the twelve macros (0.1507 mm2 each) and a few tie cells. A lane holds four products: the gain, and three for the rotation of its offset (``cos * (u + v)``, ``u * (sin - cos)`` and ``v * (sin + cos)``). Each product takes about 900 to 1,000 cells here.

The die is sized from run 2b in the floorplan document.
