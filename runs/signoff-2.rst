Sign-off of the routed layout
=============================

Run ``signoff-2``: the whole sign-off command on the layout of ``route-2`` (commit ``0534a82``), both modes, slow, typical and fast corners, with the kit's extra DRC rules left out as at a release of this size. It took 35 minutes on 8 jobs.

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 682 of 53805 compare points rest on 20000 random cycles
   FAIL  structure    constant_output: axi_bresp[0], axi_bresp[1], axi_rresp[0], axi_rresp[1]
                      unread_input: 34 unread inputs (axi_araddr[0], axi_araddr[1], ...)
   FAIL  crossings    other/core_rst_n: matches no crossing that an earlier entry has not taken
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   19 of 19 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   ERROR record       runs/signoff.csv has no row for nzara_dil
   figures: setup_slack_ns=0.31663 hold_slack_ns=0.088702 power_mw=113 die_area_um2=6.9338e+06
            cell_area_um2=2.441e+06 wire_length_um=1.0145e+07 synth_cells=1.3607e+05

The three failures were all in the configuration, not the design. The AXI responses are always OKAY and the registers never read the byte offset, the upper data halfword or the low twelve angle bits, which the interface document states, so they are now listed under ``[[allow]]`` with those reasons. The crossing entry for the resets in shift mode matched nothing, because the check does not search a mode that only shifts, and was removed. A run of the two checks alone on the same layout then passed both. The record needs a run with ``--record``, which the next whole run makes.

Four mutants survive, within the bars (26 of 30 caught over all modules). None of them can be caught from the ports within the documents, so they stay as a known weakness of the bench:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why the bench cannot see it
   * - ``CLEAR_DROPS`` bit 14 stuck at 0
     - one clear drops at most 2,048 samples, and every core reset also clears the counter
   * - serializer group order inverted
     - the interface document lets spots send operations in any order
   * - ``clock_delay`` input stuck on the bypass leg
     - the bypass leg carries the clock only in test mode
   * - bank queue entries without reset
     - no output reads an entry before it is written
