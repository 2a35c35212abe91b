Clock report and crossing pairs
===============================

Run ``clock-report-2``: ``make clock-report`` on the final layout of
``route-5`` (16 spots), with the layout tool's extraction. Each of four
timing sessions loads one corner and one mode, as the sign-off does, because
with both corners loaded a generated clock takes latencies from both.
Arrivals are counted from the clock port and are the mean of the early and
the late arrival. The clean ``make signoff`` of the release (run
``signoff-7``) builds the same layout and ran the same report with the same
figures. Release 1.0's report was run ``clock-report-1`` on ``route-4``.

.. note:: The clock figures in this record (insertion, skew, crossing
   pairs) were taken at the flow's parasitics: nominal capacitance at both
   corners and 2 ohm per via cut, where the sign-off takes 1.12 and 0.88
   times the capacitance and the technology LEF's 20 ohm. On release 3.1
   these parasitics read the latest core register 0.17 ns earlier than the
   sign-off's do (``parasitics-1``).

Insertion and skew
------------------

The limits are 3.0 ns of insertion for ``core_clk`` (and ``scan_clk`` in
shift mode), 3.5 ns for the divided clocks with their divider, and 0.6 ns of
skew within each clock. Macro clock pins count as sinks. Every figure passes.

.. code-block:: text

   clock        corner   sinks      min     mean      max     skew    limit  verdict
   core_clk     slow     13292    2.296    2.444    2.556    0.260    3.000  pass
   half_clk     slow      1288    2.342    2.604    2.677    0.335    3.500  pass
   quarter_clk  slow      4344    2.472    2.558    2.655    0.183    3.500  pass
   core_clk     fast     13292    1.039    1.098    1.144    0.104    3.000  pass
   half_clk     fast      1288    0.990    1.106    1.139    0.149    3.500  pass
   quarter_clk  fast      4344    1.089    1.119    1.163    0.074    3.500  pass
   scan_clk     slow     18924    2.282    2.454    2.617    0.335    3.000  pass
   scan_clk     fast     18924    0.972    1.095    1.145    0.173    3.000  pass

The lanes' product registers, gained and held registers and slot copies are
core sinks, so the core tree has 2,700 sinks more than at 10 spots and the
quarter tree 1,200 more.

Crossing pairs
--------------

The report takes each timing path between ``core_clk`` and a divided clock,
walks the capture's fan-in back to its launch registers, and writes one row
per pair to ``crossing_pairs.csv`` (in the hand-off) with both registers,
their clocks and their arrivals at both corners. A clock gate counts as a
capture, since its enable is checked at its clock pin. The report fails on a
pair over 0.7 ns at either corner, on a pair seen at one corner only, and on
a crossing register without a partner.

There are 193,088 pairs, against 6,066 at 10 spots: every spot register now
reaches every product register of its lane and the fix-up within a core
cycle, and the geometry unit's cosine and angle registers reach all sixteen
lanes' product registers. No register is without a partner.

.. code-block:: text

   Pairs by difference (ns)

   from         to           corner  pairs     min     max      <-0.70 -0.70..-0.30 -0.30..-0.10 -0.10..0.10  0.10..0.30  0.30..0.70       >0.70
   core_clk     half_clk     slow     1487  -0.356   0.024           0          22        1365         100           0           0           0
   core_clk     half_clk     fast     1487  -0.083   0.074           0           0           0        1487           0           0           0
   half_clk     core_clk     slow    92085  -0.171   0.554           0           0          60       11163       76068        4794           0
   half_clk     core_clk     fast    92085  -0.143   0.154           0           0          64       92019           2           0           0
   core_clk     quarter_clk  slow    24156  -0.290  -0.040           0           0       18915        5241           0           0           0
   core_clk     quarter_clk  fast    24156  -0.090   0.016           0           0           0       24156           0           0           0
   quarter_clk  core_clk     slow    75360  -0.022   0.314           0           0           0        1771       73174         415           0
   quarter_clk  core_clk     fast    75360  -0.026   0.090           0           0           0       75360           0           0           0

Crossing captures at clock gates
--------------------------------

The readout's clock gates ``u_capture_gate`` and ``u_held_gate`` take their
enable from ``close_toggle`` on the half clock. A gate's clock pin stands
above its subtree, so it takes the clock earlier than the registers at the
leaves, and this pair came to 0.699 ns in ``route-3`` and 0.52 ns in
``route-4``, against the limit of 0.7 ns. The clock-tree script now bounds
it in any floorplan: after the trees are built, each register that feeds a
clock gate of another clock moves up its own tree, one buffer at a time,
until its arrival is within 0.5 ns of the gate's clock pin at the slow
corner with estimated wires (``crossing_gate_margin``; the tree script
writes ``cts/crossing_gates.rpt``). A tighter margin pulled ``close_toggle``
two levels up and broke the half clock's skew limit (``route-5``, trial 3).
Here it moved one level: as built the pair was 0.644 ns, after the move
0.423 ns, and on the final layout the report gives:

.. code-block:: text

   Crossing captures at clock gates (launch, gate, difference in ns):
     u_axi_regs.close_toggle$_DFFE_PP0P_   u_readout.u_capture_gate.u_cell   half_clk>core_clk   0.499 (slow)   0.151 (fast)
     u_axi_regs.close_toggle$_DFFE_PP0P_   u_readout.u_held_gate.u_cell      half_clk>core_clk   0.554 (slow)   0.154 (fast)

These remain the worst pairs of the block, 0.15 ns inside the limit. The
next worst are the spot offset registers against the fix-up's product
register (0.337 ns) and the readout's status against the register file's
read data (-0.356 ns).

Failing inputs
--------------

``make clock-report-faults`` ran on the same layout in a scratch folder
(1 minute). Each fault must fail with its own line, and each did:

.. code-block:: text

   core_clk     slow     13292    2.296    2.444    2.556    0.260    1.000  FAIL insertion over 1.0
   clock-report-bad: the report failed with a 1 ns insertion limit
   FAIL 239530 pair differences over 0.05 ns
   clock-report-bad: the report failed with a 0.05 ns crossing limit
   latch_crossing_capture: g_lane[1].u_lane.accept_q$_DFF_PP0_ is now a latch
   FAIL unpaired g_lane[1].u_lane.accept_q$_DFF_PP0__latch/D (quarter_clk, slow): captures core_clk in sg13g2_dlhrq_1, which is no register of quarter_clk
   clock-report-bad: the report failed with a latch
