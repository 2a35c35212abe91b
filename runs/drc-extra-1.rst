The kit's extra DRC rules, once
===============================

Run ``drc-extra-1``: ``signoff run signoff/nzara_dil_drc.toml --only drc`` with its own output folder, on a copy of the final layout of ``route-4`` (commit ``518f862``; its DEF is the same file, byte for byte, as the one the release run ``signoff-5`` built). The configuration variant differs from the regular one only in ``[decks] extra_rules = true``. The run took 64.5 minutes, most of it in one deck that runs on one core.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3870 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   gds/wires  0 shapes of the database are missing from the GDS
   gds/cells  0 cells differ between the GDS and the database
   deck       ran 862 KLayout rules; markers in the run's drc folder

.. list-table::
   :header-rows: 1

   * - Deck
     - Rules with a count
     - Markers
     - Time (s)
   * - regular (front, back, wells)
     - all
     - 0
     - 550 to 607 each
   * - extra 0
     - 194
     - 0
     - 3,541
   * - extra 1 (latch-up, LU.a)
     - 1
     - 0
     - 671
   * - extra 2, 3
     - 1 each
     - 0
     - 1,130 and 1,110
   * - extra 4
     - 2
     - 0
     - 1,959
   * - extra 5 (metal rules, fill layers)
     - 93
     - 0
     - 727

No rule raised a marker, so nothing had to be fixed. Metal and active density were not checked, since the block carries no fill and the chip fills the die with the block in place (integration notes). The SRAM macros are black boxes here, as in every run of the sign-off's DRC. The regular sign-off run keeps the extra rules off, as it did before, so that it stays within its time.
