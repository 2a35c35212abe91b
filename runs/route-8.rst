Layout of release 3.2
=====================

Run ``route-8``: release 3.2's netlist (``REVISION`` 0x03020000 from trial
6 on; trials 1 to 5 ran release 3.1's RTL or this one, which differ in that
constant alone) from synthesis to GDS in release 3.1's outline, pins and spare
groups, with the flow's parasitics brought to the sign-off's. Each trial
was a full ``make layout`` on 8 threads, 11 to 14 minutes with two trials
side by side (the extraction by the open extractor adds about a minute at
routing, each ECO round and the final stage), and each was judged on its
final layout with ``make clock-report`` and ``make utilization``. Clock
figures are at the slow corner unless marked, at the sign-off's
parasitics, one corner a session. Release 3.1's figures at the same
parasitics come from run ``parasitics-1``.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Core latest (mean)
     - Skew core, half, quarter, scan
     - Worst pair
     - Utilization
     - Setup, hold (ns)
   * - release 3.1
     - (``parasitics-1``, ``signoff-10``)
     - 3.040 (2.855)
     - 0.46, 0.49, 0.31, 0.50
     - 0.47
     - 63.83%
     - +0.276, +0.058
   * - 1
     - parasitics as signed off in every estimate and extraction, release 3.1's settings
     - stopped at the tree
     -
     -
     -
     -
   * - 2
     - divider outputs kept free of placement buffers; the platform's Liberty
     - 2.875 (2.716)
     - 0.39, 0.51, 0.29, 0.58
     - 0.45
     - 63.99%
     - +0.289, +0.094
   * - 3
     - leaves aim at 92.5 ps
     - 3.013 (2.852)
     - 0.40, 0.50, 0.38, 0.52
     - 0.45
     - 64.08%
     - +0.236, +0.043
   * - 4
     - core root delay ``sg13g2_dlygate4sd1_1``
     - 2.930 (2.750)
     - 0.41, 0.52, 0.29, 0.52
     - 0.43
     - 64.11%
     - +0.291, +0.089
   * - 5
     - as 4, leaves at 120 ps
     - 2.822 (2.580)
     - 0.52, **0.62**, 0.22, **0.62**
     - 0.49
     - 64.05%
     - +0.309, +0.090
   * - 6
     - as 4, margins derived again (setup 0.01, recovery 0.01, hold 0.02)
     - 2.816 (2.657)
     - 0.40, 0.59, 0.28, 0.59
     - 0.51
     - 64.23%
     - +0.294, +0.058
   * - 7
     - as 6, leaves at 83.6 ps (the builder's own aim)
     - 2.691 (2.521)
     - 0.40, 0.43, 0.23, 0.49
     - 0.51
     - 64.20%
     - +0.092, +0.091
   * - 8
     - as 6, leaves at 120 ps
     - 2.825 (2.627)
     - 0.47, 0.49, 0.29, 0.50
     - 0.33
     - 64.34%
     - +0.359, +0.078
   * - 9
     - as 6, leaves at 105 ps
     - 2.859 (2.655)
     - 0.50, 0.40, 0.32, **0.62**
     - 0.59
     - 64.37%
     - +0.258, +0.053
   * - 10
     - as 8, setup repair and recovery at -0.08 ns at the tree, -0.13 ns at global routing (the whole drift)
     - 2.778 (2.636)
     - 0.40, 0.46, 0.28, 0.46
     - 0.31
     - 63.95%
     - +0.030, +0.080
   * - 11
     - as 8, at -0.04 and -0.065 ns (half the drift); the release layout
     - 2.783 (2.617)
     - 0.42, 0.45, 0.29, 0.45
     - 0.34
     - 63.92%
     - +0.272, +0.078

Setup and hold are the flow's worst slack at the slow and the fast corner
in the functional mode, each from a session of one corner on the final
extraction, which gives the sign-off's figures (run ``correlation-1``).

Trial 1 stopped in the tree script: ``close_toggle`` ran 3.7 ns after the
readout's clock gates. With the new estimates the timing-driven placement
had buffered the half divider register's output for the phase logic, and
the bypass mux ended up behind that buffer and a ``sg13g2_buf_1``, which
added 2.9 ns to the half clock. The placement now holds the two divider
outputs with ``set_dont_touch`` until the tree script splits their loads.
Trial 2 also moved the layout to the platform's Liberty, which the sign-off
reads; the kit's newer copy had put the flow's endpoint slacks 45 to 78 ps
below the sign-off's on average.

Release 3.1's settings met the core target in trial 2 (2.875 ns) but left
the scan clock at 0.58 ns of skew and utilization at 63.99%. Trials 2 to 9
then show two things. The tree builder's result moves by up to 0.2 ns at
the latest core register with the leaves' slew aim, and not in one
direction: 83.6 ps gave 2.691 ns, 92.5 ps 2.930, 105 ps 2.859 and 120 ps
2.825 ns with the same root delay. And utilization rose to 64.0 to 64.4%,
over the band's 64% in six of eight trials. The clock tree itself cost
94,200 um2 at 83.6 ps against release 3.1's 69,800, but at 120 ps it was
back at 69,100 um2, and trial 8 still came out at 64.34%: against trial 7
it had 25,100 um2 less clock tree and 18,800 um2 more repair buffers and
7,900 um2 more upsizing. The setup repairs at the tree and at global
routing worked on estimates that read the worst setup 0.08 and 0.13 ns
worse than the final extraction, and trial 8 ended with +0.359 ns of setup
that nobody needed. Trials 10 and 11 let those repairs aim below zero by
the measured drift, the whole and half of it, with the ECO holding 0.01 ns
on the final extraction. Trial 11 kept the most setup and the least area.

Tree-only trials on trial 2's placement, judged by the builder's own
estimate at the tree stage (``make clock-report`` on the tree's database
with estimated wires):

.. list-table::
   :header-rows: 1

   * - Core root delay
     - Core latest, skew
     - Half latest, skew
     - Worst pair
   * - ``sg13g2_dlygate4sd2_1`` (release 3.1)
     - 3.023, 0.30
     - 2.974, 0.39
     - 0.47
   * - ``sg13g2_dlygate4sd1_1``
     - 2.941, 0.30
     - 2.984, 0.39
     - 0.54
   * - ``sg13g2_buf_2``
     - 2.805, 0.46
     - 3.121, 0.59
     - 0.63
   * - none
     - 2.757, 0.45
     - 3.040, 0.57
     - 0.57

The estimate at the tree read release 3.1's settings 0.15 ns later than
the final extraction did (3.023 against trial 2's 2.875 ns), so the tree
stage serves to rank trees but not to judge the target.

Release layout against release 3.1
----------------------------------

Clock figures at the sign-off's parasitics, slow corner unless marked
(release 3.1 from ``parasitics-1``, release 3.2 from trial 11 and the
release run).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.1
     - Release 3.2
   * - ``core_clk`` latest, mean, skew (ns)
     - 3.040, 2.855, 0.457
     - 2.783, 2.617, 0.422
   * - ``half_clk`` latest, skew
     - 3.101, 0.488
     - 2.885, 0.445
   * - ``quarter_clk`` latest, skew
     - 3.029, 0.305
     - 2.839, 0.294
   * - ``scan_clk`` latest, skew
     - 3.039, 0.496
     - 2.800, 0.445
   * - ``core_clk`` latest, fast
     - 1.338
     - 1.253
   * - Worst crossing pair, slow and fast (clock gates included)
     - 0.468, 0.219
     - 0.335, 0.240
   * - Cells on the layout (without fill and macros)
     - 124,733
     - 126,603
   * - Clock buffers and inverters
     - 4,889
     - 4,935
   * - Hold cells
     - 3,020
     - 2,893
   * - Repair buffers
     - 20,225
     - 22,287
   * - Utilization
     - 63.83%
     - 63.92%
   * - Power on the workload, typical (sign-off)
     - 132.7 mW
     - 132.7 mW
   * - Setup and hold at the sign-off, worst
     - +0.276 ns, +0.058 ns
     - +0.258 ns, +0.067 ns

Utilization is 0.09 point over release 3.1's and 0.12 over the 63.8% that
the spare count was set against, inside the band's 64%. The extra repair
buffers come from the parasitics: at the slow corner every net carries 12%
more capacitance and every via ten times the resistance that release 3.1's
repairs saw.

Worst paths by group, final layout (``make path-groups``, one corner a
session):

.. list-table::
   :header-rows: 1

   * - Group
     - Check
     - Slack (ns)
   * - bank read data to merge engine
     - setup, slow
     - +0.411
   * - geometry to lane
     - setup, slow
     - +0.389
   * - samples in
     - setup, slow
     - +2.386
   * - AXI in
     - setup, slow
     - +1.173
   * - phase out
     - setup, slow
     - +1.189
   * - swath out
     - setup, slow
     - +2.360
   * - AXI in to register file clock gates
     - setup, slow
     - +2.579
   * - into bank SRAMs
     - hold, fast
     - +0.078
   * - into delay-line SRAMs
     - hold, fast
     - +0.102
   * - encoder in
     - hold, fast
     - +0.128

The ECO of the functional mode found hold at +0.038 ns in its two-corner
session and mended it to +0.078 ns, rerouting 863 nets; the shift mode's
ECO rerouted 12 nets for two slews within 12% of their limits. Global
routing left 17 gcell edges over their adjusted capacity after repair, all
with free tracks, against 58 in release 3.1. The router left no marker, no open
net and no antenna fault.

Not done: no trial varied the placement alone, so the spread of the
latest core register between layouts of one tree rests on trials 8, 10 and
11, which differ in their repairs only.
