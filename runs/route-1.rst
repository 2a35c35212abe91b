First routed layout
===================

Run ``route-1``: the flow of the clock tree, routing, ECO and finish stages on the RTL of commit ``8dbcc41``, die 3300 x 2200 um, 8 threads, about seven minutes from synthesis to GDS. The figures below come from the layout tool's own extraction, with one nominal RC model at both corners.

The tree builder alone met the clock targets once the core tree started behind a delay of about 0.4 ns (one ``sg13g2_dlygate4sd2_1`` and a root buffer), which matches the register and mux that the divided trees start with. Without it the divided clocks arrived later than the core clock by that much at every crossing pair.

.. list-table::
   :header-rows: 1

   * - Point
     - Setup worst (ns)
     - Hold worst (ns)
   * - After the tree, estimated wires
     - +0.265
     - +0.100
   * - Global route, before repair
     - +0.221
     - -0.061 slow, -0.041 fast
   * - Routed and extracted
     - +0.211
     - -0.105 (quarter, slow), -0.093 (core, fast)
   * - After the ECO, functional mode
     - +0.222
     - +0.121

The ECO stage repairs hold with both corners loaded and a margin of 0.1 ns, first in shift mode (from -0.095 to +0.092 ns) and then in functional mode, and reroutes the nets it touched. The router left no marker, no open net and no antenna fault.

The utilization was 59.5% against 62 +- 2 (own script, final layout), because the cells grew by 9% from synthesis, not the 15 to 20% that sized the die. The die was sized again (floorplan document), which led to ``route-2``.

A whole sign-off run on this layout (``signoff-1``) was stopped during DRC after 70 minutes. Before that it had reported:

.. code-block:: text

   PASS  bench        14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   ERROR rtl          yosys exited with 1: final.v:559238: ERROR: Cannot add cell `\core_root_delay_0'
                      because a signal with the same name was already created
   FAIL  electrical   capacitance: 2 pins over, u_readout.g_bank[2].write_pointer[0]$_DFF_PP0_/Q 321.9 fF (at most 300)
                      port_buffers: 71 ports meet logic with no buffer or pad between
   FAIL  parasitics   1 of 163733 loaded nets have no or partial parasitics: core_root_delay_0
   ERROR power        power.workload is plusargs, or one of the bench's runs
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          10 of 10 items passed

The root delay cell and its net had the same name, which the netlist reader refuses, so the clock tree stage now names the net apart. Every port now meets a buffer (``buffer_ports`` in placement), and the power workload names the run with its seed.
