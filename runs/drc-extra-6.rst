The kit's extra DRC rules on release 3.2
========================================

Run ``drc-extra-6``: ``signoff run signoff/nzara_dil_drc.toml --only drc -D
layout=FOLDER`` with its own output folder, on a copy of the final folder of
``route-8``'s trial 11, the release layout. The release build ``signoff-11``
rebuilt that layout from a clean checkout of ``ad0949d``: its DEF is the
same byte for byte (SHA-256 ``63987ded...``), and its GDS differs only in
the time stamps of the stream (1,024 bytes), since KLayout's layout
comparison finds the two GDS files equal in all 255 cells. The run started
before the release build had written its GDS, so that the hour of the
extra decks could run beside it. It took 64 minutes, most of it in the
extra decks, which run on one core each.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3848 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   gds/wires  0 shapes of the database are missing from the GDS
   gds/cells  0 cells differ between the GDS and the database
   deck       ran 862 KLayout rules; markers in the run's drc folder

Every marker database is empty: the regular decks (front, back, wells) and
the extra decks 0 to 5 hold no item. As in ``drc-extra-5``, metal and
active density were not checked, since the block carries no fill and the
chip fills the die, and the SRAM macros are black boxes.

The release build's first attempt ran beside this run and CI, and its
sign-off was killed by the kernel for want of memory after the power check;
the second ran beside this run's last twenty minutes, with this run's
processes marked to be killed first, and finished (``release-3.2.rst``).
