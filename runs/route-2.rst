Routed layout on the resized die
================================

Run ``route-2``: commit ``0534a82`` (flow of ``15a5f97``), die 3225 x 2150 um, port buffers, clock net names apart. Synthesis to GDS in 6.5 minutes on 8 threads.

.. note:: The clock figures in this record (insertion, skew, crossing
   pairs) were taken at the flow's parasitics: nominal capacitance at both
   corners and 2 ohm per via cut, where the sign-off takes 1.12 and 0.88
   times the capacitance and the technology LEF's 20 ohm. On release 3.1
   these parasitics read the latest core register 0.17 ns earlier than the
   sign-off's do (``parasitics-1``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-1``
     - ``route-2``
   * - Utilization (cells without fill, and macros, over the core)
     - 59.5%
     - 62.3%
   * - Standard cells on the layout
     - 163,471
     - 163,390
   * - Setup worst, functional, slow (ns)
     - +0.222
     - +0.253
   * - Hold worst, functional, fast (ns)
     - +0.121
     - +0.127
   * - Hold worst, shift, fast (ns)
     - +0.121
     - +0.035
   * - Global-route overflow entries after repair
     - 2
     - 6
   * - Router markers, open nets, antenna faults
     - 0, 0, 0
     - 0, 0, 0

Clock report of the final layout (own script, extracted wires, arrival from the clock port):

.. code-block:: text

   clock        corner   sinks      min     mean      max     skew    limit  verdict
   core_clk     slow     10872    2.510    2.618    2.766    0.256    3.000  pass
   half_clk     slow      1256    2.452    2.636    2.772    0.320    3.500  pass
   quarter_clk  slow      4584    2.573    2.699    2.862    0.289    3.500  pass
   scan_clk     slow     16712    2.393    2.615    2.779    0.386    3.000  pass
   Crossing register pairs between core_clk and a divided clock: 9358
   corner   worst_ns    limit   over
   slow        0.259    0.700      0
   fast        0.126    0.700      0

The whole pair list is written to ``build/flow/reports/crossing_pairs.tsv`` by ``make clock-report``. The GDS holds no TopMetal2 or TopVia2 shape, and TopMetal1 only in the 130 grid straps.
