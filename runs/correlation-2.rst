Flow timing against the sign-off's on release 3.3
=================================================

Run ``correlation-2``: release 3.3's layout as the release run
``signoff-15`` built and signed it off, compared with that run's own output.
The parasitics were compared with ``scripts/spef_compare.py`` (the flow's
final SPEF of each corner against the sign-off's), the timing with ``make
correlation SIGNOFF_OUT=build/signoff/full`` in the release build, which
times each mode and corner in a session of its own on the flow's SPEF and
compares clock pin by clock pin and endpoint by endpoint. As in
``correlation-1``, this is a calibration of the flow and prints only
differences.

Parasitics
----------

At the slow, typical and fast corners both files hold the same 126,464
nets, and every net of 1 fF or more lies within 1% (all of them equal to
the printed digits): 1,488.4, 1,328.9 and 1,169.5 pF, and 23,515.1 kohm in
750,999 resistors, in both.

Timing
------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Clock pins within 10 ps
     - Largest clock difference
     - Setup endpoints within 25 ps
     - Hold endpoints within 25 ps
     - Worst setup, flow and sign-off
     - Worst hold, flow and sign-off
   * - func, slow
     - 18,902 of 18,902
     - 3.3 ps
     - 73.8%
     - 97.1%
     - 0.169, 0.184 ns
     - 0.205, 0.205 ns
   * - func, fast
     - 18,902 of 18,902
     - 1.0 ps
     - 78.6%
     - 99.1%
     - 2.543, 2.593 ns
     - 0.089, 0.089 ns
   * - shift, slow
     - 18,902 of 18,902
     - 3.6 ps
     - 99.5%
     - 96.4%
     - 22.076, 22.072 ns
     - 0.295, 0.295 ns
   * - shift, fast
     - 18,902 of 18,902
     - 1.1 ps
     - 99.5%
     - 99.5%
     - 26.983, 26.982 ns
     - 0.104, 0.104 ns

The 24 macro clock pins are timed in the flow only. In the functional mode
at the slow corner, the register-to-register setup endpoints lie within
25 ps at 92.5% (mean -1.6 ps). The groups further apart are those that
``correlation-1`` traced: recovery, which the flow reads up to 80 ps better
than the sign-off (mean +47.5 ps, least recovery slack at the sign-off
1.274 ns), the output ports, which it reads up to 236 ps worse, and the
half clock's AXI registers, up to 78 ps worse. The worst setup endpoint
reads 15 ps worse in the flow than at the sign-off; the worst hold is the
same in both.

Not done
--------

The groups were not traced again; their causes stand in ``correlation-1``.
