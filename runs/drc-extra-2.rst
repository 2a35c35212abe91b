The kit's extra DRC rules on release 2.0
========================================

Run ``drc-extra-2``: ``signoff run signoff/nzara_dil_drc.toml --only drc``
with its own output folder, on the build of the release run ``signoff-7``
(commit ``479d8e0``, layout of ``route-5``), after that build's release bars
had passed. The configuration variant differs from the regular one only in
``[decks] extra_rules = true``. The run took 60.5 minutes on 8 jobs, most of
it in the extra decks, which run on one core each.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3632 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   gds/wires  0 shapes of the database are missing from the GDS
   gds/cells  0 cells differ between the GDS and the database
   deck       ran 862 KLayout rules; markers in the run's drc folder

Every marker database of the run is empty: the regular decks (front, back,
wells) and the extra decks 0 to 5 each hold no item. Nothing had to be
fixed. As in ``drc-extra-1`` (release 1.0), metal and active density were
not checked, since the block carries no fill and the chip fills the die with
the block in place, and the SRAM macros are black boxes. The regular
sign-off run keeps the extra rules off, so that it stays within its time.
