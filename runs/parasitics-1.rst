Clock figures of release 3.1 at the sign-off's parasitics
==========================================================

Run ``parasitics-1``: the project's clock report (``scripts/clock_report.tcl``,
one mode and one corner a session) on release 3.1's final layout, rebuilt
byte for byte from ``6206251`` (its DEF equals that of ``signoff-10``), with
the sign-off's own SPEF files of the slow and fast corners read in place of
the flow's extraction::

    signoff run signoff/nzara_dil.toml --only parasitics,slack,clocks -j 4 --out OUT
    make clock-report-into SCRATCH=DIR CLOCK_REPORT_SPEF=FOLDER   # slow.spef, fast.spef from OUT/parasitics

The sign-off extracts the DEF with the kit's rules and the technology LEF's
via resistance (22 ohm a contact, 20 ohm a cut of Via1 to Via4, 4.0 and 2.2
ohm on the top vias), and its SPEF files carry the corner's capacitance
scale in the ``C_UNIT`` line (1.12 slow, 1.0 typical, 0.88 fast). The flow
sourced the platform's RC script before its own extraction, which sets 2
ohm a cut in the database, read nominal capacitance at both corners, and
timed both corners in one session in its repair and reports. Every clock
figure of releases 3.1 and earlier was taken that way.

Arrival is the mean of the early and late arrival from the clock port.

.. list-table:: Release 3.1, slow corner
   :header-rows: 1

   * - Figure
     - Limit
     - Flow's parasitics (``signoff-10``)
     - Sign-off's parasitics
   * - ``core_clk`` latest register
     - 3.0 ns
     - 2.874
     - **3.040** (the sign-off's own ``sink`` line: 3.045)
   * - ``core_clk`` mean, skew
     -
     - 2.697, 0.44
     - 2.855, 0.457
   * - ``half_clk`` latest, skew
     - 3.5, 0.6 ns
     - 2.929, 0.43
     - 3.101, 0.488
   * - ``quarter_clk`` latest, skew
     - 3.5, 0.6 ns
     - 2.878, 0.30
     - 3.029, 0.305
   * - ``scan_clk`` latest (shift mode), skew
     - 3.0, 0.6 ns
     - 2.87, 0.44
     - **3.039**, 0.496
   * - Crossing pairs, worst (clock gates included)
     - 0.7 ns
     - 0.48
     - 0.468 (``close_toggle`` into the readout's capture gate)

At the fast corner the report reads 1.338 ns for the latest core register
(mean 1.269), 1.251 and 1.222 ns for the divided clocks, skew 0.186 ns at
most and crossing pairs 0.219 ns at most.

Release 3.1 therefore misses the core insertion limit by 0.04 ns at the
sign-off's parasitics. The scan clock, which the report holds to the same
limit, misses it by the same amount, since it drives the same tree. The
miss is listed in ``signoff/pending`` as ``core_insertion``. The sign-off's
own checks do not judge insertion, so release 3.1 still passes them.

Release 3.2 closes the item: its latest core register arrives at 2.783 ns
at the same parasitics (``route-8``, ``signoff-11``), and the row has left
``signoff/pending``.
