Runs
====

One row for each run that decided something. Setup and hold are the worst slack at the slow and fast corner in functional mode, in ns. Layout figures up to routing come from the layout tool's extraction, sign-off figures from the sign-off command's. Area is the standard-cell area without fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (mm2)
     - Record
   * - ``synthesis-1``
     - ``480475d``
     - synthesis
     -
     -
     -
     -
     -
     - 1.997
     - ``synthesis-1.rst``
   * - ``placement-1``
     - ``2c7575d``
     - placement
     - +0.239 (ideal clocks)
     - 0
     -
     - 1,691 tracks on 697 edges (lowered capacities)
     -
     -
     - ``placement-1.rst``
   * - ``route-1``
     - ``8dbcc41``
     - GDS
     - +0.222
     - 0
     - +0.121
     - 2 entries
     - 0
     - 2.454
     - ``route-1.rst``
   * - ``signoff-1``
     - ``8dbcc41``
     - sign-off, stopped in DRC
     - pass
     - 0
     - pass
     -
     - not reached
     -
     - ``route-1.rst``
   * - ``route-2``
     - ``0534a82``
     - GDS
     - +0.253
     - 0
     - +0.127
     - 6 entries
     - 0
     - 2.441
     - ``route-2.rst``
   * - ``signoff-2``
     - ``0534a82``
     - sign-off, whole
     - +0.317
     - 0
     - +0.089
     -
     - 0
     - 2.441
     - ``signoff-2.rst``
   * - ``signoff-3``
     - ``f1af565``
     - sign-off from a clean checkout, SIGNOFF PASS
     - +0.317
     - 0
     - +0.089
     -
     - 0
     - 2.441
     - ``signoff-3.rst``
   * - ``synthesis-2a``
     - ``58ee1e8``
     - synthesis at ``SPOTS`` 10, 11, 12
     -
     -
     -
     -
     -
     - 1.646 (10 spots)
     - ``synthesis-2.rst``
   * - ``synthesis-2b``
     - ``e0657db``
     - synthesis at ``SPOTS`` 10, 11, 12, 16
     -
     -
     -
     -
     -
     - 1.638 (10 spots)
     - ``synthesis-2.rst``
   * - ``route-3``
     - ``baad13d``
     - GDS
     - +0.156
     - 0
     - +0.074
     - 1 entry
     - 0
     - 2.035
     - ``route-3.rst``
   * - ``signoff-4``
     - ``e0657db`` (RTL)
     - sign-off of ``route-3``, all but ``record`` passed
     - +0.108
     - 0
     - +0.065
     -
     - 0
     - 2.035
     - ``route-3.rst``
   * - ``route-4``
     - ``518f862``
     - GDS
     - +0.250
     - 0
     - +0.128
     - 3 entries
     - 0
     - 2.019
     - ``route-4.rst``
   * - ``drc-extra-1``
     - ``518f862``
     - the kit's extra DRC rules on ``route-4``
     -
     -
     -
     -
     - 0
     -
     - ``drc-extra-1.rst``
   * - ``signoff-5``
     - ``a921a65``
     - release 1.0, sign-off from a clean checkout, SIGNOFF PASS
     - +0.276
     - 0
     - +0.126
     -
     - 0
     - 2.019
     - ``release-1.0.rst``
   * - ``synthesis-3``
     - ``076151d``
     - synthesis at ``SPOTS`` = 15 and 16, lanes with one multiplier each
     -
     -
     -
     -
     -
     - 1.736
     - ``synthesis-3.rst``
   * - ``route-5``
     - ``c90d6cb``, ``03bbe86``
     - GDS, nine trials at 16 spots, utilization from 65.4% to 63.7%
     - +0.148
     - 0
     - +0.134
     - 53 and 67 edges, each with free tracks
     - 0
     - 2.211
     - ``route-5.rst``
   * - ``clock-report-2``
     - ``03bbe86``
     - insertion, skew and 193,088 crossing pairs on ``route-5``
     -
     -
     -
     -
     -
     -
     - ``clock-report.rst``
   * - ``signoff-6``
     - ``55d8574``
     - sign-off in the work tree: parasitics, power and IR failed on the bracketed names of the macro tie nets (fixed in ``03bbe86``), record on release 1.0's figures; the rest passed
     - +0.300
     - 0
     - +0.114
     -
     - 0
     - 2.211
     - ``route-5.rst``
   * - ``signoff-7``
     - ``479d8e0``
     - release 2.0, sign-off from a clean checkout, SIGNOFF PASS; release bars SIGNOFF PASS
     - +0.300
     - 0
     - +0.114
     -
     - 0
     - 2.211
     - ``release-2.0.rst``
   * - ``drc-extra-2``
     - ``479d8e0``
     - the kit's extra DRC rules on ``route-5``, 862 rules
     -
     -
     -
     -
     - 0
     -
     - ``drc-extra-2.rst``
   * - ``eco-1``
     - ``5ffbe43``
     - bank map ECO on release 2.0's routed database, GDS; 5 cells added, none moved
     - +0.148
     - 0
     - +0.134
     -
     - 0
     - 2.211
     - ``eco-1.rst``
   * - ``signoff-8``
     - ``5ffbe43``
     - release 2.1, sign-off of release 2.0's layout and of the ECO from a clean checkout, SIGNOFF PASS for both; release bars of the ECO SIGNOFF PASS
     - +0.300
     - 0
     - +0.114
     -
     - 0
     - 2.211
     - ``release-2.1.rst``
   * - ``drc-extra-3``
     - ``5ffbe43``
     - the kit's extra DRC rules on ``eco-1``, 862 rules
     -
     -
     -
     -
     - 0
     -
     - ``drc-extra-3.rst``
   * - ``route-6``
     - ``3c556e5``
     - release 3.0: bank map ``M274`` and ``REVISION`` in the RTL, 73 spare groups, hold margin 0.05 ns, clock trim; GDS
     - +0.052
     - 0
     - +0.053
     - 21 and 29 edges, each with free tracks
     - 0
     - 2.212
     - ``route-6.rst``
   * - ``signoff-9``
     - ``1d1476d``
     - release 3.0 from a clean checkout, SIGNOFF PASS; release bars SIGNOFF PASS (``signoff-9r``)
     - +0.151
     - 0
     - +0.055
     -
     - 0
     - 2.212
     - ``release-3.0.rst``
   * - ``drc-extra-4``
     - ``1d1476d``
     - the kit's extra DRC rules on ``route-6``, 862 rules
     -
     -
     -
     -
     - 0
     -
     - ``drc-extra-4.rst``
   * - ``route-7``
     - ``9a0d97a``
     - release 3.1: the designed pin map, bank read clocks one buffer up, ``close_toggle`` trim at 0.30 ns, ECO of slew and capacitance; seven trials; GDS
     - +0.082
     - 0
     - +0.062
     - 58 and 88 edges, each with free tracks
     - 0
     - 2.221
     - ``route-7.rst``
   * - first release run
     - ``07169e5``
     - release 3.1 candidate (``route-7``, trial 3) from a clean checkout, SIGNOFF FAIL on ``electrical`` (fanout 9 on two clock buffers, one slew and one capacitance over their limits)
     - +0.239
     - 0
     - +0.057
     -
     - 0
     - 2.216
     - ``release-3.1.rst``
   * - ``signoff-10``
     - ``9a0d97a``
     - release 3.1 from a clean checkout, SIGNOFF PASS; release bars SIGNOFF PASS, 31 checks (``signoff-10r``)
     - +0.276
     - 0
     - +0.058
     -
     - 0
     - 2.221
     - ``release-3.1.rst``
   * - ``drc-extra-5``
     - ``9a0d97a``
     - the kit's extra DRC rules on ``route-7``, 862 rules
     -
     -
     -
     -
     - 0
     -
     - ``drc-extra-5.rst``
   * - ``parasitics-1``
     - ``275768c``
     - release 3.1's layout (``signoff-10``) timed by the clock report on the sign-off's SPEF: latest core register 3.040 ns, over the 3.0 ns limit
     -
     -
     -
     -
     -
     -
     - ``parasitics-1.rst``
   * - ``correlation-1``
     - ``ff0f504``
     - route-8 trial 2 timed by the flow and by the sign-off: SPEF equal on every net, arrivals within 1.6 ps, endpoints near a miss within 2.1 ps
     - +0.289
     - 0
     - +0.094
     -
     - 0
     -
     - ``correlation-1.rst``
   * - ``route-8``
     - ``ad0949d``
     - release 3.2: parasitics as signed off, the tree and margins designed again; eleven trials; GDS
     - +0.272
     - 0
     - +0.078
     - 17 edges, each with free tracks
     - 0
     - 2.228
     - ``route-8.rst``
   * - ``signoff-11``
     - ``ad0949d``
     - release 3.2 from a clean checkout, SIGNOFF PASS with 30 checks and every own check passing; release bars SIGNOFF PASS with 31 checks (``signoff-11r``)
     - +0.258
     - 0
     - +0.067
     -
     - 0
     - 2.228
     - ``release-3.2.rst``
   * - ``drc-extra-6``
     - ``ad0949d``
     - the kit's extra DRC rules on ``route-8``, 862 rules
     -
     -
     -
     -
     - 0
     -
     - ``drc-extra-6.rst``
   * - ``metal-1``
     - ``26a2d44``
     - metal rehearsal on ``route-8``'s layout: four gate rebuilds and ``REVISION.METAL`` bit 7, 21 nets rerouted, no cell changed; its sign-off SIGNOFF PASS with 30 checks (``--record``); two scratch trials
     - +0.025
     - 0
     - +0.078
     -
     - 0
     - 2.228
     - ``metal-1.rst``
   * - ``signoff-12``
     - ``26a2d44``
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout: release 3.2 SIGNOFF PASS with 30 checks (its figures unchanged) and the rehearsal SIGNOFF PASS with 30 checks, each verdict on its own line; 100 minutes
     - +0.258
     - 0
     - +0.067
     -
     - 0
     - 2.228
     - ``metal-1.rst``
   * - ``signoff-13``
     - ``34edd1b``
     - ``make signoff`` from a clean checkout of the code of the final commit: release 3.2 SIGNOFF PASS with 31 checks (record check passing), the rehearsal SIGNOFF PASS with 31 checks, the stage's faulty-plan check included; 111 minutes
     - +0.258
     - 0
     - +0.067
     -
     - 0
     - 2.228
     - ``metal-1.rst``
   * - ``clear-arcs-1``
     - ``8167044``
     - release 3.2's layout rebuilt by ``make layout`` and timed with the clear arcs switched on: 38,499 functional endpoints behind a clear, 12,457 missing setup
     - -15.314
     -
     - +1.25
     -
     -
     - 2.228
     - ``release-3.3.rst``
   * - ``route-9``
     - ``4683166`` to ``b544c71``
     - three trial layouts with the clear arcs timed (trial 3: release 3.3's RTL, held registers at 8 cycles, masked captures at 2); final layouts
     - -0.485
     -
     - +0.087
     -
     - 0
     - 2.320
     - ``release-3.3.rst``
   * - ``signoff-14``
     - ``3055986``
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout: release 3.3, every path through a clear met; its sign-off stopped on the constraints; ``signoff-14b``, the sign-off command on the same build with the constraints of ``7be94fd``: SIGNOFF PASS with 30 checks; own clock report (half and scan skew, scan insertion, 14 crossing pairs) and utilization (64.02%) fail
     - +0.093
     - 0
     - +0.087
     -
     - 0
     - 2.233
     - ``release-3.3.rst``
   * - ``route-10``
     - ``7be94fd`` to ``c5c6104``
     - the half tree of ``signoff-14`` traced; five trial layouts to GDS with a tap buffer for a moved crossing register, without the clear arcs at placement, and slow clock cells sized at global routing or at the tree stage; trial 5 (``c5c6104``) meets every clock limit and the utilization band (64.00%)
     - +0.169
     - 0
     - +0.089
     -
     - 0
     - 2.231
     - ``route-10.rst``
   * - ``signoff-15``
     - ``90a46fb``
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout: release 3.3, SIGNOFF PASS with 30 checks and every own check passing
     - +0.184
     - 0
     - +0.089
     -
     - 0
     - 2.231
     - ``release-3.3.rst``
   * - ``signoff-15r``
     - ``90a46fb``
     - ``signoff run --release`` on ``signoff-15``'s build: SIGNOFF PASS with 31 checks, the record held
     - +0.184
     - 0
     - +0.089
     -
     - 0
     - 2.231
     - ``release-3.3.rst``
   * - ``correlation-2``
     - ``90a46fb``
     - the flow's SPEF and timing of ``signoff-15``'s layout against its sign-off's: SPEF equal on every net at three corners, clock pins within 3.6 ps
     - +0.169 (flow), +0.184 (sign-off)
     -
     - +0.089
     -
     -
     - 2.231
     - ``correlation-2.rst``
   * - ``drc-extra-7``
     - ``90a46fb``
     - the kit's extra DRC rules on ``signoff-15``'s layout: 862 rules, no marker
     -
     -
     -
     -
     - 0
     -
     - ``drc-extra-7.rst``

The sign-off figures of the last whole run are kept in ``signoff.csv``, which the sign-off command writes with ``--record`` and holds later runs to.
