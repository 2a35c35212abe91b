The kit's extra DRC rules on release 3.1
========================================

Run ``drc-extra-5``: ``signoff run signoff/nzara_dil_drc.toml --only drc -D
layout=FOLDER`` with its own output folder, on a copy of the final folder
that the release build ``signoff-10`` wrote (commit ``9a0d97a``, layout
``route-7``). The configuration variant differs from the regular one only in
``[decks] extra_rules = true``. The run took 66 minutes, most of it in the
extra decks, which run on one core each, and CI's run on a clean clone
went beside it for 17 of them.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3964 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   gds/wires  0 shapes of the database are missing from the GDS
   gds/cells  0 cells differ between the GDS and the database
   deck       ran 862 KLayout rules; markers in the run's drc folder

Every marker database is empty: the regular decks (front, back, wells) and
the extra decks 0 to 5 hold no item. The DEF of the checked copy is the one
that the release build wrote, byte for byte (SHA-256 ``62bceab9...``), the
same as the work tree's ``route-7`` layout, trial 7. As in ``drc-extra-4``,
metal and active density were not checked, since the block carries no fill
and the chip fills the die, and the SRAM macros are black boxes.
