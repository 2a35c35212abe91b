The kit's extra DRC rules on release 3.3
========================================

Run ``drc-extra-7``: ``signoff run signoff/nzara_dil_drc.toml --only drc``
with its own output folder, in the release build of ``signoff-15`` (a clean
checkout of ``90a46fb``), on its final layout, after that build's release
bars (``signoff-15r``) had finished. It took 72 minutes, most of it in the
extra decks, which run on one core each; the flow's correlation run
(``correlation-2``) ran beside its first minutes.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4321 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   gds/wires  0 shapes of the database are missing from the GDS
   gds/cells  0 cells differ between the GDS and the database
   deck       ran 862 KLayout rules; markers in the run's drc folder

Every marker database is empty: the regular decks (front, back, wells) and
the extra decks 0 to 5 hold no item. As in ``drc-extra-6``, metal and
active density were not checked, since the block carries no fill and the
chip fills the die, and the SRAM macros are black boxes.
