The kit's extra DRC rules on release 2.1
========================================

Run ``drc-extra-3``: ``signoff run signoff/nzara_dil_drc.toml --only drc -D
layout=FOLDER`` with its own output folder, on a copy of the ECO's DEF and
GDS (run ``eco-1``), made in the work tree from the same commits as the
release build. The configuration variant differs from the regular one only
in ``[decks] extra_rules = true``. The run took 66 minutes, most of it in the
extra decks, which run on one core each, while other jobs shared the
machine.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3952 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   gds/wires  0 shapes of the database are missing from the GDS
   gds/cells  0 cells differ between the GDS and the database
   deck       ran 862 KLayout rules; markers in the run's drc folder

Every marker database is empty: the regular decks (front, back, wells) and
the extra decks 0 to 5 hold no item. The DEF of the checked copy is the one
that the release build ``signoff-8`` wrote, byte for byte (SHA-256
``eb636276...``). The two GDS files differ in their header dates only:
KLayout's layout comparison found the same cells and shapes in both. As in
``drc-extra-2``, metal and active density were not checked, since the block
carries no fill and the chip fills the die, and the SRAM macros are black
boxes.
