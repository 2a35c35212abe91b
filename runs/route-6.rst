Layout of release 3.0
=====================

Run ``route-6``: release 3.0's netlist (bank map ``M274`` in the RTL,
``REVISION`` and its eight tie pairs) from synthesis to GDS in the outline
of release 2.1, each trial a full ``make layout`` (about 6 minutes on 8
threads, 9 on 4). The question was how many spare groups the utilization
band leaves room for, so the first trials had no spares.

.. note:: The clock figures in this record (insertion, skew, crossing
   pairs) were taken at the flow's parasitics: nominal capacitance at both
   corners and 2 ohm per via cut, where the sign-off takes 1.12 and 0.88
   times the capacitance and the technology LEF's 20 ohm. On release 3.1
   these parasitics read the latest core register 0.17 ns earlier than the
   sign-off's do (``parasitics-1``).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Setup (ns)
     - Hold func (ns)
     - Hold shift (ns)
     - Cell area (mm2)
     - Utilization
   * - 1
     - release 3.0's netlist, flow of release 2.1 (commit ``d771e02``)
     - +0.120
     - +0.136
     - +0.050
     - 2.221
     - 63.83%
   * - 2
     - functional hold margin 0.05 ns instead of 0.1 at the tree, routing and ECO stages
     - +0.166
     - +0.100
     - +0.046
     - 2.210
     - 63.65%
   * - 3
     - 73 spare groups and the revision pairs under dont-touch, hold margin 0.1 ns (trial 1's flow)
     - +0.034
     - +0.135
     - +0.135
     - 2.239
     - 64.12%, over the band
   * - 4
     - 73 spare groups with trial 2's margin (commit ``08d75b7``); with the clock trim below, the release layout
     - +0.085
     - +0.055
     - +0.088
     - 2.211
     - 63.67%
   * - 5
     - trial 4 with ``sg13g2_buf_2`` tree leaves (taken back)
     - +0.115
     - +0.091
     - +0.092
     - 2.199
     - 63.49%

Setup is the worst functional slack at the slow corner and hold the worst at
the fast one, from the layout tool's final timing with extracted wires.
Trials 4 and 5 ran on 8 and 4 threads; every other figure of the release
comes from 8.

What each trial showed:

* Trial 1 left 0.13 point below 64%, and less than nothing below the
  63.8% that keeps a margin for repair. Its repair also removed four of the
  revision field's tie-low cells and moved the unloaded tie-high cells up to
  800 um from their pairs, because synthesis's dont-touch does not reach the
  layout database. The placement now sets its own.
* In trial 1 the functional hold repair put 1,765 delay cells in at the
  tree stage, for 1,600 endpoints; of the delay cells on the final layout,
  1,317 fed scan data inputs directly and 1,427 functional data inputs. The
  scan data paths are timed in the functional mode too, because the kit's
  scan flop has no condition on that check. Half the margin (trial 2) took
  1,344 cells at that step and 0.18 point of utilization, and the macro
  inputs kept 0.100 ns at the fast corner.
* Trial 3 (on trial 1's flow) came out 0.29 point over trial 1: 0.13 point
  of spares and 0.16 of repair that fell out differently around the fixed
  groups, with more ``sg13g2_buf_1`` and hold cells. With trial 2's margin
  (trial 4) the same spares cost 0.02 point over trial 2, so the difference
  between runs is of the size of the spares themselves.
* Trial 5 gave 0.18 point back and better slack, but the clock report
  failed it: skew 0.741 ns in ``half_clk`` and in ``scan_clk`` at the slow
  corner, against the limit of 0.6 ns. The leaves stay ``sg13g2_buf_4``.
* The spares moved the worst setup path from +0.166 to +0.085 ns. No spare
  or revision cell was moved, resized or removed after placement (floorplan
  check on the final layout).

The release layout
------------------

Trial 4 failed one sign-off item (a full sign-off run on the work tree): the
port skew of ``half_clk``. ``close_toggle`` feeds the readout's clock gates
across clocks, so the tree script moved it up its tree, three levels this
time (0.84 ns as built, estimated wires), and at sign-off it then arrived
0.557 ns ahead of the half tree's mean, where port registers may be 0.5 ns
away. The script now trims such a register with one ``sg13g2_buf_1`` at a
time while it runs more than 0.42 ns ahead of its clock's mean, as long as
its pairs stay within 0.62 ns (commit ``3c556e5``). One buffer went in:

.. code-block:: text

   Trim of moved launching registers, guard 0.42 ns, pair limit 0.62 ns
     u_axi_regs.close_toggle$_DFFE_PP0P_/CLK   0.469 ns ahead of the mean, worst pair 0.458 ns
     u_axi_regs.close_toggle$_DFFE_PP0P_/CLK: crossing_trim_024103 (sg13g2_buf_1) in front of its clock pin
     u_axi_regs.close_toggle$_DFFE_PP0P_/CLK   0.366 ns ahead of the mean, worst pair 0.561 ns

   port_skew/func/slow_1p08V_125C/half_clk 0.45841 ns (at most 0.5), u_axi_regs.close_toggle$_DFFE_PP0P_/CLK at 2.415, mean 2.873

That layout is the release's: the clean build of ``signoff-9`` wrote the
same DEF byte for byte. Against release 2.1 (release 2.0's layout with the
ECO, ``route-5`` and ``eco-1``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 3.0
   * - Utilization
     - 63.67%
     - 63.69%
   * - Standard cells on the layout
     - 125,240
     - 124,827
   * - Setup, functional, slow, layout tool / sign-off (ns)
     - +0.148 / +0.300
     - +0.052 / +0.151
   * - Hold, functional, fast, layout tool (ns)
     - +0.134
     - +0.053
   * - Hold, shift, fast, layout tool (ns)
     - +0.120
     - +0.087
   * - Hold, all modes, sign-off (ns)
     - +0.114
     - +0.055
   * - Worst crossing pair, slow / fast (ns)
     - 0.55 / 0.15
     - 0.48 / 0.25
   * - Skew of ``half_clk``, slow (ns)
     - 0.34
     - 0.57
   * - Core clock insertion, latest sink, slow (ns)
     - 2.56
     - 2.82

What moved and why:

* The worst setup path is now a geometry-to-lane path, ``u_geometry.cosine[1]``
  (quarter clock) to ``g_lane[6].u_lane.gained_core_q[5]``, at +0.052 ns in
  the layout tool. In release 2.1 it ran inside lane 1, from its slot
  register to the same product register, at +0.148 ns. The geometry unit
  hands cosine to every lane within a core cycle across up to 1.7 mm, and
  the fixed spare groups among the lanes (32 of the 73) leave the placer
  less room to pull those paths short.
* The worst functional hold path ends at a bank macro
  (``g_bank[7].u_merge_engine.write_valid`` into the SRAM, +0.053 ns),
  since the margin is now 0.05 ns; release 2.1 kept 0.134 ns on a queue
  entry.
* The worst crossing pair is still ``close_toggle`` against the readout's
  clock gates. It went three levels up the half tree and one buffer back,
  and ends at 0.48 ns, better than release 2.1's 0.55 ns. The same register
  is now the half tree's earliest sink, which sets that tree's skew at
  0.57 ns, close to the limit of 0.6 ns.
* The core tree's latest sink rose from 2.56 to 2.82 ns at the slow corner,
  still inside the 3.0 ns limit; the chip balances to the new mean of
  2.64 ns (integration notes, section Clocks).

Routing of the release layout: at global route 21 gcell edges exceed the
adjusted capacity by 24 tracks and 29 by 32 after repair, all with free
tracks; antenna repair put in 429 jumpers on 418 nets and 6 diodes; the
detailed router left no marker and no open net.

Not checked here: the layout was not judged at global route before the
trials ran to the end, since each full run took six to nine minutes.
