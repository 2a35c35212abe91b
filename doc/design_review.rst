Design review
=============

The plan was reviewed twice before the RTL, and the resized block once more, each time by readers who had only the requirements and the plan and who worked concrete cases through it. Each finding below names its failing case, the change it caused, and the test or run that covers it. Rows of the earlier tables that name ``make release-diff``, ``make eco-diff`` or the ECO's bench record the release in which they ran; those comparisons left the build with release 3.0 and run in a checkout of their own release. The bench runs are named after their ``+test`` argument. The status column says what the test or run showed, and in which run. Results of the first two reviews were first shown in ``signoff-3`` and ``route-2`` (16 spots). The lane rework at 16 spots (release 2.0), the bank map ECO of release 2.1 and release 3.0 each got a review of its own. Every test and run named in the last table passes in the release run of release 3.0, ``signoff-9``, with layout figures from ``route-6``, except where a row says otherwise.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 20 12

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R1
     - The bank map ``(x + 3y) mod 8`` moves by 4 on a (1, 1) step, so at 45 and 225 degrees (pitch 1.414) a frame's 16 samples fall into two banks and the queues overflow
     - high
     - bank is ``x[2:0]`` XOR a full-rank 3 x 3 matrix times ``y[2:0]``, chosen by the queue model sweep, 16-entry queues taking four writes a cycle
     - queue model sweep (queue model document), bench run ``scan`` at 45 and 225 degrees, pitch 1.40 and 1.414, motion 0.25 and 0.5
     - passes: no drop in the sweep, and ``QUEUE_DROPS`` 0 with one sample per spot per quarter cycle in ``scan``
   * - R2
     - A close can come before the other buffer has left (512 core cycles at best), and a held ``swath_ready`` makes it certain. Read literally, the close condition is never met under traffic
     - high
     - two-step close (tag switch at a quarter edge, readout after the drain), a close during readout held pending, flagged and counted
     - bench run ``held_close``: swath_ready low for 1,000 cycles, a second close, both windows against the model
     - passes
   * - R3
     - Banks and delay lines hold old data after power-up or a core reset
     - high
     - 512-cycle clear of every bank after a core reset with samples dropped and counted, delay-line fill counter
     - bench run ``core_reset`` from a random start, gate-level runs from random starts
     - passes, also at gate level from three random starts and all ones
   * - R4
     - Every macro's pin edge faced away from its channel
     - medium
     - upper macro of each pair R0, lower MX
     - floorplan check in CI, global route overflow at the channel mouths
     - check passes. Six global-route entries remain at the delay-macro corners, all with free tracks, and detailed routing is clean
   * - R5
     - A 100 um bank channel beside four macros is 80 to 93% full before hold cells and clock buffers
     - high
     - bank channels of about 200 um at 65% density at most, open at both ends
     - placement density and full-size global route, recorded in runs/
     - recorded in ``placement-1`` and ``route-2``. The bank channels route with no marker
   * - R6
     - Macro input hold is 0.9 to 1.0 ns at the slow corner, so a register beside ``B_DIN`` misses hold by about 0.6 ns
     - medium
     - up to 0.3 ns of early macro clock and a delay cell on each timed macro input, hold repaired at both corners
     - sign-off hold in both modes at both corners
     - passes: all 36 slack items, hold into the SRAMs 0.30 ns slow and 0.13 ns fast
   * - R7
     - In shift mode the bypass mux skips the divider's clock-to-output and the scan clock spreads by about 0.7 ns
     - medium
     - a delay cell on each bypass leg
     - own skew report on ``scan_clk`` in shift mode at both corners
     - passes: 0.39 ns slow, 0.20 ns fast
   * - R8
     - An asynchronous clear of the dividers can cut a divided high phase to about 0.3 ns
     - medium
     - the dividers stop through the core reset synchronizer at the end of a quarter cycle
     - bench run ``resets`` (core reset at each phase of a quarter cycle) with the pulse-width assertion in ``clock_reset``, and the divider phase simulation
     - passes, on the RTL and on the placed netlist
   * - R9
     - Drop counters in the half-clock register file lose events
     - medium
     - counters live in the domain of their events and are read as held data
     - bench run ``collisions``: every operation of an overloaded bank is either in the map or in ``QUEUE_DROPS``
     - passes: 112 operations, 70 dropped and counted, 70 cells missing
   * - R10
     - ``SPOTS`` was limited to multiples of four
     - medium
     - ``ceil(SPOTS/4)`` slots, lanes at or above ``SPOTS`` ignored
     - workload at ``SPOTS`` = 8, 10, 13 and 16 (``make sim-spots``)
     - passes: samples per quarter cycle equal to ``SPOTS`` at each
   * - R11
     - The outline was drawn at 6 mm2 against about 5 mm2 without a reason, and sized before the tree and repair
     - medium
     - utilization defined on the final layout, die sized from trial synthesis plus growth (floorplan document)
     - own utilization script on the routed layout, 62% within 2 points
     - passes: 62.3% after the die was sized again from ``route-1`` (59.5%)
   * - R12
     - The cell split added to 110,000
     - low
     - split corrected
     - cell count by unit at first synthesis, in runs/
     - recorded in ``synthesis-1``: 136,340 cells, 30% over the plan, with the reasons

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 20 12

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - C1
     - With ``{x2^y0, x1, x0^y0^y1}`` a line of spots along y at one x (90 degrees, pitch 1.0, motion 0.25) uses only four banks, which are then busy every cycle, and readout starves
     - high
     - a full-rank matrix, chosen by a sweep with readout active that requires every buffer to empty within the window period
     - queue model sweep, bench run ``scan_slow`` at 90 degrees
     - bank map fixed and passing. Above about ``d / 139`` cells per frame (0.20 to 0.46 at ``SPOTS`` = 10) the port, not the map, keeps a buffer from leaving within the window period, which the specification now states (open, listed)
   * - C2
     - Near the wafer centre motion per frame falls towards zero, several spots dwell in one bank and its queue overflows
     - high
     - each lane combines consecutive samples of its spot in one cell into one operation, so the bank load falls with the motion
     - queue model down to zero motion, bench run ``scan_slow`` below 0.25 cell per frame
     - passes: no drop at 0, 0.05 and 0.1 cell per frame
   * - C3
     - The origin register and the buffer tag change at different times, so samples at a window edge land in wrong cells
     - high
     - the close command captures the next origin, and tag and origin switch together at one quarter edge
     - bench run ``collisions``: origin written while a close is pending
     - passes
   * - C4
     - A core reset clears the phase outputs at once while ``half_clk`` still rises, so the AXI master misses an edge and can hang
     - medium
     - phase outputs are not on the asynchronous reset and announce every remaining divided edge
     - bench run ``resets``, whose AXI master follows ``half_phase``
     - passes
   * - C5
     - A quarter reset loses operations whose count the core still waits for, so readout never starts
     - medium
     - the drain is a fixed wait for the lanes plus per-tag counts in the core domain only
     - bench run ``quarter_reset``
     - passes
   * - C6
     - An asynchronous reset assertion changes registers at any time, violating setup in domains that keep running
     - medium
     - every reset is synchronized for assertion as well as release, so its paths are timed; from release 3.3 the constraints also switch on the clear arcs, so the paths through a clearing register are timed too (review of release 3.3, S2)
     - sign-off timing (recovery and removal, and the paths through clears from release 3.3) and the crossing check; ``make clear-arcs``
     - passes in ``signoff-3``: slack (recovery and removal included) and crossings; from release 3.3 the paths through clears too, none missing in ``signoff-15``

Review of the resized block
---------------------------

The third review took the first signed-off layout (16 spots, 136,340 cells, 6.93 mm2) against the specification's size and the checks that no test made yet.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 20 12

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - S1
     - ``SPOTS`` was left at 16 although it is set from the cell count, so the block holds 30% more cells than specified and the die is 6.93 mm2
     - high
     - synthesis at ``SPOTS`` = 10, 11 and 12, and the value nearest 105,000 cells (10) made the default; 16 stays as a variant built by ``make SPOTS=16`` and in the bench
     - ``synthesis-2``, bench figure ``samples_per_spot_per_quarter`` at 8, 10, 13 and 16 (``make sim-spots``)
     - 110,210 cells at 10 spots (release 1.0); 1.00 sample per spot per quarter cycle at every variant. The lane rework of release 2.0 brought 16 spots to 102,323 cells (``synthesis-3``), and 16 is now the default
   * - S2
     - Lanes above ``SPOTS`` were still instantiated with tied inputs, and synthesis kept their 232 registers each
     - medium
     - the top leaves such lanes out and ties their outputs low
     - ``synthesis-2b``
     - 1,392 registers fewer at ``SPOTS`` = 10
   * - S3
     - The RTL's bank map M143 uses up to 15 of 16 queue entries when combining does not help (16 spots), where another map leaves more margin
     - medium
     - the queue model reruns at ``SPOTS`` = 10 and the map with the most worst-case margin, M234, replaces M143; the readout takes its half-bank select from the package instead of a copy of the old map
     - queue model full sweep, bench (every run compares the map), ``route-4``
     - at 10 spots M234 uses at most 6 of 16 entries (M143 8) and drops nothing. At 16 spots it drops nothing with combining (8 of 16 entries) but drops 14 operations in 7 of 100,800 cases without it; this stays open (``queue_drops_uncombined`` in the pending list), since the map decides values at the ports
   * - S4
     - The specification allows at most six core cycles from queue head to bank write without contention, and no test measures it
     - medium
     - a checker bound into every merge engine times each operation that finds its queue empty
     - ``make head-latency`` (all 12 runs), and ``make head-latency-bad`` on a copy with three more stages
     - passes: at most 4 cycles; the copy fails at 7
   * - S5
     - Four mutants survived: ``CLEAR_DROPS`` bit 14, serializer group order, the test-mode bypass delay and unreset queue entries
     - medium
     - a model of the bank queues in the bench checks ``QUEUE_DROPS`` in every run, and a ``test_mode`` run takes the divided domains from ``scan_clk``; the other two are equivalent at the ports (argued in ``runs/signoff-5.rst``)
     - bench runs ``collisions`` and ``test_mode``, the sign-off's mutant check
     - serializer order and bypass leg caught; a new survivor after the map change (a bank's ready ignoring its own reads) is caught by readout under merge load in ``collisions``
   * - S6
     - The floorplan was sized for the 16-spot netlist
     - high
     - die from 62% utilization and 3:2, 3078 x 2052 um, channels and grid recomputed by the same scripts
     - ``route-3``, ``route-4``, utilization check, clock report at both corners
     - 61.7%, 6.32 mm2 at 10 spots (``route-4``); at 16 spots the die is 3086.25 x 2057.5 um, the largest 3:2 rectangle within 6.35 mm2, at 63.7% (``route-5``); insertion, skew and every crossing pair inside their limits

Review of the lane schedule
---------------------------

The lane rework (one multiplier a lane on the core clock, specification section Lane schedule) was reviewed before its RTL by a reader who had only the requirements, the specification and the interface document, and who worked concrete cases through it: offset, dark and gain writes at each half edge and with partial strobes, half and quarter resets at each core edge, a half reset inside a core reset hold, test mode, the divider restart, the crossing edges and the bit widths.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 20 12

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - L1
     - The plan named the quarter reset only for the product registers. With the fix-up's product and lane select on the core reset, an offset write at edge 2 followed by a core reset active after edge 2 leaves the fix-up cleared, and the first quarter edge after the release places the sample with the old offset (a spot at angle 0 lands at ``wy = -1`` instead of 0). A half-reset record on the core or half reset is blind to a half reset that comes and goes inside a core reset hold, and slot copies on the core reset name slot 3 while the dividers still run slots 0 to 2
     - medium
     - the specification states every new register's reset: slot copies none (they follow the divider), products, ``D``, ``G``, ``H``, the seen register and the fix-up on the quarter reset, only the mark register on the half reset
     - ``make release-diff`` (both designs side by side on random traffic with resets at every phase and a half reset inside a core reset hold), ``make release-diff-bad``
     - passes: 6 seeds of 40,000 core cycles at 16 spots (and at 10 and 13 once), with thousands of offset writes at the half edge inside a quarter cycle, half resets at every core edge of a quarter cycle and inside core reset holds, and core resets right after an offset write; the fix-up's lane selects or half-reset flags tied to zero, and the mutant that survives the locked bench, each fail it
   * - L2
     - The lane estimate of about 4,100 cells left out the fix-up's substitution multiplexers and the half-reset selects, about 180 cells a lane
     - low
     - the estimate in the specification counts them; ``SPOTS`` is taken from the synthesized count, not from the estimate
     - ``synthesis-3``
     - 3,440 cells a lane and 102,323 in all at 16 spots, under the estimate

Review of the bank map ECO
--------------------------

Release 2.1 changes the bank map from ``M234`` to ``M274`` by an ECO on release 2.0's routed database (specification, section Banks, and interface document, section Changes from release 2.0). The plan of the ECO was first reviewed with these findings (E1 to E5), and the changed documents then went to a fresh reader who had only the requirements and those documents and who worked cases through them (K rows).

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 20 12

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - E1
     - Contents and beat order are not kept wherever release 2.0 drops nothing: a close that meets a readout is held in one release and not the other, or switches at another quarter edge, so a frame moves to the other window or into ``OUTSIDE_SAMPLES``. Constructed overloads drop under either map
     - high
     - the interface document states the exact condition of equality (every close at an idle readout in both releases, no drop under either map), what is free then (the cycles of the beats and of the drain's end), and what a held close may change
     - ``make eco-diff`` (equality under that condition), ``make eco-diff-held`` (closes during readout, differences checked against the allowed kinds), ``make eco-diff-bad``
     - passes: 4 seeds of 150,000 core cycles, 570 windows and 46,283 register reads equal, the last beat in another cycle in up to 90 windows a seed by up to 37 core cycles; in the held run 36 of 74 held closes switched at another quarter edge, by up to 6, and every difference was of an allowed kind
   * - E2
     - ``make release-diff`` cannot judge the ECO: on a patched copy it stops at the RTL checksum, with renewed sums it compares ``M274`` with itself, and against release 1.0 it fails by design
     - medium
     - a comparison of its own, the ECO copy beside release 2.0's RTL, compared by transactions with cycles free; ``make release-diff`` stays as it is on the frozen RTL
     - ``make eco-diff``, ``make eco-diff-bad`` (crossbar left on ``M234`` while the readout takes ``M274``), ``make release-diff``
     - passes: the faulty copy fails both the exact comparison and the held run's allowance; ``make release-diff`` passes on the frozen RTL
   * - E3
     - The queue model's run without combining does not model noise: every lane sends one operation a frame for its nominal cell, which the lanes cannot produce, because a valid sample in the pending cell always merges
     - medium
     - the queue model gets encoder jitter (a head displacement common to all spots, fresh each frame), and the pending item and the documents are restated from its runs; the run without combining is described as an upper bound only
     - queue model jitter runs (queue model document, section Encoder jitter); bench run ``jitter_drop`` (encoder jitter through the encoder inputs), which fails on release 2.0's RTL
     - up to 0.5 cell of jitter ``M274`` drops nothing and uses at most 15 entries, where ``M234`` fills a queue and drops 36 operations in 11 cases from 0.35 cell; ``jitter_drop`` passes on the ECO and fails on release 2.0's RTL with 117 drops
   * - E4
     - The map is also in the bench package's own copy, the model's chosen map, CI's model run, the documents and the pending item
     - low
     - the ECO's test patch changes the bench's copy and the cases built on it; the model's chosen map is ``M274``; CI runs the model's quick run with ``--map M274``; documents and pending item restated
     - the ECO's bench (twelve runs on the patched copy), ``make queue-model``
     - passes: the ECO's bench passes all twelve entries on the patched copy, and the model's quick run with ``--map M274`` exits 0 (with ``--map M234`` it exits 1)
   * - E5
     - New cells need new base layers, since release 2.0 has no spare cells, so the ECO cannot be metal-only
     - low
     - an all-layer ECO that keeps every start cell in place: the ECO's sign-off configuration freezes ports, pins, pin order, outline, clock tree and placement, not the base layers; the run record says what a metal-only version would need
     - the ECO's sign-off run (``[frozen]`` table and goals), ``runs/eco-1.rst``
     - passes: ports, pins, pin order, outline, clock tree and placement unchanged, 5 cells added, none removed, moved or resized, 22 nets rerouted
   * - K1
     - The interface claimed no drop under encoder jitter without a bound. A head that alternates every frame between two positions 0.08 cell apart, at rest with pitch 1.5 and the spots placed so that every spot crosses a row edge in every frame (``SPOT_OFFSET_U`` = -2867 + 384s, ``SPOT_OFFSET_V`` = -62, origin (203, -220), encoder words 0xE238B4F3/76800 and 0xE2372F77/76816 by turns), puts five operations a frame into bank 7 under ``M274`` (985 drops in 1,000 frames by the reader's count) and drops nothing under ``M234``
     - high
     - the documents bound the claim to the random jitter that the queue model sweeps, and state that a jitter that alternates between two head positions every frame, placed so that many spots cross one cell edge together, is outside the supported geometry and can make either map drop, counted in ``QUEUE_DROPS``
     - bench run ``overload``, case ``jitter`` (the reader's words through the encoder inputs, 250 frames), in the ECO's bench
     - passes: 237 drops counted under ``M274``, equal to the bench's own prediction, and none on release 2.0's RTL; 987 in 1,000 frames
   * - K2
     - The queue model document still called ``M234`` the RTL's map, kept it for equality with the earlier release, and said that the runs without combining cover noise
     - medium
     - the queue model document names ``M274`` as the block's map from release 2.1 and ``M234`` as release 2.0's, and describes the run without combining as an upper bound only
     - queue model document, ``make queue-model`` (quick run with ``--map M274``)
     - document rewritten; the quick run checks ``M274``
   * - K3
     - The equality condition read "``STATUS.READOUT`` and ``STATUS.DRAINING`` low". A close during the clear after a core reset waits for the clear, and a second close that reads only those bits is held
     - medium
     - the condition is ``STATUS`` AND 0x17 = 0 (``CLEARING``, ``READOUT``, ``CLOSE_PENDING`` and ``DRAINING`` low) and no earlier close waiting for its switch, which ``STATUS`` does not show, so a host counts its own closes as the comparison bench does; the interface also states that ``DRAINING`` stays high until the clear ends
     - ``make eco-diff`` (closes only under that condition)
     - passes; the comparison applies no core reset after power-up, so a close during a later clear is not run
   * - K4
     - Neither document said whether a close is held when it takes effect at the edge that accepts the readout's last beat, one edge earlier or one later
     - low
     - the interface states the outcome at each of the three edges, read from the RTL: held and counted at the edge before and at the edge itself, not held at the edge after, and the switch at the first quarter edge at least three core edges after the close in all three
     - none run; the locked bench's ``held_close`` run holds closes during readout but not at these edges
     - documented, no directed test
   * - K5
     - The held-close row left out that ``STATUS.BUFFER`` changes in another cycle, and that a close can be replaced while pending in one release only, so the number of windows, their origins and ``WINDOWS_DONE`` can differ
     - low
     - both added to the interface's list of differences
     - ``make eco-diff-held``
     - differences listed; the held run saw moved switches but no close replaced in one release only
   * - K6
     - A core reset during a drain or a readout was not excluded from the equality condition, although a different number of beats has left when it asserts
     - low
     - the condition excludes it
     - ``make eco-diff`` (no core reset after power-up)
     - condition stated; a reset during readout is left out of the comparison by design
   * - K7
     - The specification's example of an overload that makes ``M274`` drop (spots eight cells apart) does not drop: spots that move one cell a frame alternate banks
     - low
     - replaced by cases that drop: all spots at zero offset with the radius alternating by 8 cells every frame (either map), and eight spots alternating between cells (8, 0) and (11, 4), both in bank 0 under ``M274`` and in banks 0 and 2 under ``M234``
     - bench run ``overload``, case ``two_cells`` (250 frames), in the ECO's bench
     - passes: 988 drops under ``M274``, as predicted, none on release 2.0's RTL; the case of 16 spots at one cell was not run
   * - K8
     - The sweep-rate and loss figures (5.1%, 66.6%, ``d / 139``) are those of ``M234``
     - low
     - the specification names the map of the run that gave them and says that the limit comes from the port, whatever the map
     - queue model full run with ``--map M234`` (queue model document, section Window period and sweep rate)
     - figures stand for ``M234``; no full run with ``M274`` was made for them

Review of release 3.0
---------------------

Release 3.0 folds the bank map into the RTL and adds ``REVISION`` and the spare cells (specification, section Revision and metal fixes, floorplan document, section Spare cells). The plan's review gave N1 to N4. The testbench's new directed run found T1 while the documents were being changed, and the changed documents then went to a fresh reader who had only the requirements and those documents and who worked cases through them (R rows). K4 and K8 of the table above, left open in release 2.1, are closed here.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 20 12

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - N1
     - The lock of ``rtl/`` and ``tb/`` at release 2.0's content would fail CI at the first landing of ``M274`` or of a new register, and the rebuild of release 1.0
     - high
     - the lock of ``rtl/`` and ``tb/`` is lifted; only the limits stay locked
     - ``signoff lock`` on the first landing of the new RTL and at the release
     - LOCK PASS on commit ``127ffa5`` and in ``signoff-9``. Clean rebuilds of releases 2.1, 2.0 and 1.0 from their commits were not run again here
   * - N2
     - Utilization has about 0.3 point of headroom, tie repair would give every spare input its own tie cell, and a new placement has moved repair by 0.6 point
     - medium
     - spare tie nets under dont-touch; the group count set from a release 3.0 layout built first without spares; area recovered first by a smaller hold margin; the band is not widened
     - ``make utilization``, ``make check-floorplan-final`` (groups by region, tie nets of at most eight inputs)
     - passes: 63.69% with 73 groups in every one of the 27 regions, 219 tie nets of at most 8 inputs (``route-6``, ``signoff-9``); without the smaller margin the spares took the layout to 64.12% (trial 3)
   * - N3
     - CI's comparison with release 1.0 cannot run on the new RTL
     - medium
     - the comparisons with releases 1.0 and 2.0 leave the build; a comparison with release 2.1's RTL from a committed patch with its own checksums, and its failing copies
     - ``make release21-diff``, ``make release21-diff-bad``, in CI
     - passes: 4 seeds of 250,000 core cycles, 75,492 reads (8,074 of ``REVISION``), 483 windows and 288,913 beats equal except ``REVISION``'s read data; all six faulty copies fail
   * - N4
     - A metal trial judged by ``[frozen]`` alone either fails or proves nothing
     - low
     - no metal trial in this release; the floorplan check checks every tie pair on the placed and final layouts
     - ``make check-floorplan-final``, ``make check-floorplan-spares-bad``
     - passes: eight pairs abutting, each bit on one cell and the other unloaded; the check fails on a pair pulled 20 um apart
   * - T1
     - The directed run ``close_edges`` read ``STATUS`` 0x08 where the close table stated 0x0E (close at ``E - 1``, read at ``w + 2``) and 0x00 for 0x02 (close at ``E + 1``, read at ``w``). In a simulation without delays the divided clocks rise a step after the core edge, so a half register takes a core value that changes at its own edge after the change, where the layout takes it before
     - medium
     - the interface document states both outcomes for core-updated registers at that one edge, and that a host must not depend on which it gets; the specification's crossing table and its rule on same-edge values name the exception. The RTL is not changed, because release 2.1 behaves the same and a core copy that changes only between half edges would cost more area than the band leaves
     - bench run ``close_edges`` (12 closes at ``E - 1``, ``E`` and ``E + 1``) in the sign-off's bench and its netlist runs
     - passes in the sign-off's bench and in its runs on the synthesis and final netlists (``signoff-9``); the two reads show the new value, as the interface now states
   * - K4
     - (release 2.1's review) no directed test of a close at the edge before, at and after the one that accepts the readout's last beat
     - low
     - bench run ``close_edges``: the sink holds the last beat until a chosen edge, and each close is checked for ``CLOSES_HELD``, ``STATUS`` and its switch
     - bench run ``close_edges``; ``make bench-bad`` with the hold decision one edge early
     - passes; the faulty copy fails with ``close_edges w = E: CLOSES_HELD reads 1, expected 2``
   * - K8
     - (release 2.1's review) the sweep-rate and loss figures were those of ``M234``
     - low
     - the model's full run with ``M274``; the specification and ``window_follow_rate`` restated from it
     - ``python3 model/queue_model.py --spots 16 --processes 4`` (1,092 s, exit 0)
     - done: limit 0.154 to 0.458 cell per frame, loss 5.1% at 0.25 and 66.7% at 1.0 cell per frame
   * - K3, K6
     - (release 2.1's review) the comparison applied no core reset after power-up, so a close during a later clear and a reset during a drain or readout were not run
     - low
     - the comparison with release 2.1 resets each domain alone in traffic, during drains and during readouts, and first of all the core after power-up
     - ``make release21-diff``
     - passes: 239 core, 229 half and 160 quarter resets alone, 53, 46 and 42 of them during a drain and 157, 169 and 108 during a readout
   * - R1
     - The integration notes still describe release 2.1's layout and take its figures from ``route-5`` and ``signoff-8``
     - high
     - every figure of the integration notes and the floorplan document comes from release 3.0's runs or is marked as an earlier release's
     - ``make clock-report``, ``make handoff``, ``make utilization`` on the release layout
     - done: the integration notes' opening, clock table, scan, power, drop and extra DRC figures, and the floorplan's clock table, come from release 3.0's runs
   * - R2
     - The interface gave two answers for a read at a coincident edge, the specification's crossing table said "read as held data" and its rule on same-edge values had no exception, and a chip's master on ``core_clk`` can read at a chosen edge
     - high
     - as T1, and the interface says that a host must not depend on which value it gets at that edge. A host on ``core_clk`` that reads cycle-exactly sees the layout's value
     - bench run ``close_edges``; the sign-off's netlist runs of the same bench
     - as T1
   * - R3
     - ``OUTSIDE_SAMPLES`` is updated by the quarter domain, whose clock rises in the same step as the half clock, so simulation returns the old value as the layout does
     - medium
     - the statement is limited to core-updated registers, and ``OUTSIDE_SAMPLES`` is named as returning the old value in both
     - none run; stated from the clocking of the RTL
     - documented, no directed test
   * - R4
     - A netlist simulation without delays may order two flops by the number of cells in their clock paths
     - medium
     - the statement is limited to netlists whose clock trees are plain buffers, which zero-delay cells make a single step. The sign-off's netlist runs of the bench take no delays
     - the sign-off's netlist runs of ``close_edges`` (synthesis netlist and final netlist, four starts each)
     - passes: every bench entry, ``close_edges`` too, on both netlists from four starts (gatesim, 24 of 24, ``signoff-9``)
   * - R5
     - A half or quarter domain that leaves reset at one of its own edges takes data one divided edge earlier in simulation than in the layout
     - medium
     - the interface states it. The RTL is not changed, since release 2.1 behaves the same and the comparison must stay equal
     - none run; stated from the RTL's clocking
     - documented, no directed test
   * - R6
     - If synthesis or repair folded the ``METAL`` bits' tie outputs into the read mux, a metal fix to the pairs would change nothing
     - medium
     - synthesis keeps both cells of every pair and stops when it does not find sixteen; the layout keeps pairs and nets under dont-touch; the floorplan check requires each bit's net to leave its pair for the read path
     - ``make synth`` (16 cells kept), ``make check-floorplan-final``
     - passes on the synthesis netlist and the final layout; no trial metal fix was run (N4)
   * - R7
     - The fix procedure left out that the RTL and testbench must take the new ``METAL`` value, that fill is the chip's, and that the groups have no antenna diode
     - medium
     - the integration notes describe a fix as an ECO with its patches, synthesis and sign-off configuration, ask the chip to keep its active fill, and say how new wires keep to the antenna rule
     - none; documentation
     - documented
   * - R8
     - A fix that needs state cannot be made by metal, and the specification's sentence on it was unclear
     - medium
     - no spare register, for the reasons the specification gives; the integration notes list which fixes fit
     - none; documentation
     - documented
   * - R9
     - A merge engine has one group's worth of gates, too few for a change to its whole forwarding compare
     - low
     - the integration notes state each unit's spare capacity; the split stays by area
     - ``make check-floorplan-final`` (counts by region)
     - documented
   * - R10
     - ``a21oi`` and ``o21ai`` are inverting; the table mixed per-cell and per-group inputs; the two inverters and three tie cells need distinct names; the bank regions need a query
     - low
     - labels and column corrected; the spare list and check name every cell uniquely; bank regions are the two merge engines of each facing macro pair
     - ``make check-floorplan-final``, spare list in ``make handoff``
     - done: instances ``spare_<region>_<n>_<cell>`` with ``inv_0`` and ``inv_1``, tie cells ``..._tie_<k>`` and nets ``..._low_<k>``; bank regions ``bank02``, ``bank13``, ``bank46``, ``bank57``
   * - R11
     - Software could not tell releases 1.0 to 2.1 apart, had no rule for an unknown ``MAJOR`` or ``MINOR``, and "count" and "value" were mixed for ``METAL``
     - low
     - the interface states the limits, the rule for unknown values, that workarounds must be harmless on fixed silicon, that ``METAL`` is a count, and that a write to 0x03C is answered OKAY and changes nothing
     - bench run ``collisions`` (writes 0x03C and reads ``REVISION`` back)
     - passes
   * - R12
     - Equality with release 2.1 was claimed for every output, also ``scan_out``, and named no run
     - low
     - the claim is limited to the functional mode and names ``make release21-diff``
     - ``make release21-diff``
     - passes
   * - R13
     - The hold figures of the trial with the 0.05 ns margin named one corner and mode only
     - low
     - the run record gives hold in both modes at both corners
     - ``runs/route-6.rst``
     - done: ``runs/route-6.rst`` gives functional and shift hold of every trial
   * - R14
     - The requirements give 62% utilization without a tolerance; spare cells serve no function in the released design
     - low
     - the band of 62 +- 2% is the specification's; the specification gives the reason for the spares
     - none; documentation
     - left as it is

Review of release 3.1
---------------------

Release 3.1 gives the block a pin map designed from the data flow and holds it from then on (floorplan document, section Pins). The plan's review gave P1 to P4. The changed floorplan document and integration notes then went to a fresh reader who had only the requirements and those documents and who worked cases through them (Q rows).

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 20 12

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - P1
     - A map that the floorplan script writes and the check compares with the layout is rewritten by every build, so a floorplan change that moves 66 sample pins by a row would pass
     - high
     - the map is an input: ``flow/pin_map.tcl`` writes it into the build folder, only ``make pin-map`` copies it over the committed ``flow/pin_map.csv``, and the floorplan places every pin from the committed map. The check compares the generated map with the committed one, each layout with the committed map, and the committed map with its rules; the sign-off's ``rebuilt`` check compares the committed map with the one written from the final layout
     - ``make check-pins``, ``make check-pins-final``, ``make check-pins-bad`` (two bits swapped, a pin a track off, a pin on the wrong side, the delay-line column one row higher); the sign-off's ``rebuilt``
     - passes on the placed and final layouts of ``route-7`` and in ``signoff-10``; each of the four broken copies fails with its own line; the ``rebuilt`` check passes
   * - P2
     - Release 3.0's setup loss at sign-off is on the bank read path, not on geometry to lane
     - medium
     - each path group is read at its own cause and recorded before and after: the bank read data into its merge engine at sign-off, geometry to lane in the layout tool
     - ``flow/path_groups.tcl`` on the layouts of releases 3.0 and 3.1, the sign-off's ``slack``
     - done: the bank read path went from +0.163 to +0.317 ns in the layout tool, with six banks' read clocks one buffer up their tree (two stay on their leaves, since the net above was full); geometry to lane read +0.194 ns (+0.052 in release 3.0) and moved by 0.16 ns between trials with the same spares; the sign-off's worst setup is +0.276 ns (``signoff-10``, a delay-line read address), against +0.151
   * - P3
     - The sample bus is split between two delay-line channels, so "each bus in order at its pitch" fails on the map itself
     - low
     - two groups, ``samples_low`` and ``samples_high``, with order and pitch checked within each and the gap written into the map
     - ``make check-pins`` (the gap record against the two groups' pins)
     - passes: gap 501.06 um from ``smp_valid`` to ``smp_data[32]``
   * - P4
     - The register file is placed by the placer, so "over the register file" is no fixed anchor; the AXI stretch sets the paths into the clock gates and moves ``close_toggle``
     - low
     - the AXI group starts at the delay-line column's east edge; the AXI paths into the clock gates, ``close_toggle``'s port skew and crossing pairs and the half tree's skew are compared with release 3.0
     - ``flow/path_groups.tcl``, ``make clock-report``, the sign-off's ``clocks``
     - compared in ``route-7``: AXI into the clock gates +2.398 to +2.070 ns; ``close_toggle``'s port skew 0.458 to 0.325 ns with a trim guard of 0.30 ns; its worst pair 0.48 ns in both; the half tree's skew 0.57 to 0.43 ns
   * - Q1
     - The promise that pins stay put rested on "the die and the macro places", while the channel widths, the gap between pairs, the height of the lower pair and the readout strip also set the stretches, and the delay-line channel was an open item (140 um against a rule of 168 um)
     - high
     - the floorplan document lists every setting that the map depends on as a fixed setting, held since release 2.0; the delay-line channel stays at 140 um and is held with the map; the integration notes say that a later layout in this outline and floorplan keeps every pin's name, layer, centre and size
     - ``make check-pins-bad`` (a one-row move of the delay-line column fails the check); the generated map of each later build equals the committed one
     - passes: the row copy fails, and the generated map of every build in ``route-7`` and ``signoff-10`` equals the committed one
   * - Q2
     - Because the check ties the map to the floorplan, a floorplan change that leaves every rule met still forces the pins to move
     - medium
     - kept on purpose: the map follows the floorplan by rule, and a floorplan change that moves a stretch is a deliberate renewal of the map with ``make pin-map``; the documents say so
     - ``make check-pins-bad`` (row case)
     - done
   * - Q3
     - The documents gave the renewal of the map as a commit of its own in one place and as a release of its own in the other, while the equality check stops a floorplan change that lands without its map
     - medium
     - one rule in both documents: the map changes only in a commit that renews it, with the floorplan change that caused it, and the integration notes give the count of moved pins; the hand-off's pin list gives every place
     - none; documentation
     - done
   * - Q4
     - The rules did not fix one map: track origin, the rounding of a centred group, macro or halo edges, and where the gap is measured
     - medium
     - the floorplan document gives the track origin and pitches, the rule for a centred group (nearest track, ties to the lower one), that macro edges are the macros' own boxes, and the integration notes give each group's first and last pin and the gap between pin centres
     - a hand calculation of the map from the documented rules and release 3.0's macro places, compared with ``flow/pin_map.csv``
     - done: equal record for record
   * - Q5
     - The integration notes described release 3.0's layout and figures next to release 3.1's pins
     - high
     - the notes' opening and figures come from release 3.1's runs, with the moved-pin counts against releases 3.0 and 2.1
     - ``make handoff``, ``make clock-report`` on the release layout
     - done from ``route-7`` and ``signoff-10``
   * - Q6
     - The bank block's north-south extent was given as 1,303 um in one place and 1,315 um in another
     - low
     - the Pins section gives 1,312 um, the extent of the placed macros; the 1,303 um of the channel sizing is the length used there
     - none; documentation
     - done
   * - Q7
     - "44 encoder registers" did not match 57 encoder pins
     - low
     - the document says that ``enc_angle[11:0]`` is not used, so 44 capture registers stand behind the 57 pins
     - none; documentation
     - done
   * - Q8
     - The Metal2 pitch was asserted from the router's reserve, not derived
     - low
     - the pitch on the north and south sides is derived from the depth of the encoder's capture registers and the reach of the AXI decode logic
     - none; documentation
     - done
   * - Q9
     - The two documents differed on halos, the AXI order within a channel, the start of the encoder group and "below D1"
     - low
     - aligned; the integration notes give the order within each AXI channel and every group's first pin
     - none; documentation
     - done
   * - Q10
     - The hold of the map left out the supply straps
     - low
     - the integration notes say that the straps are not part of the pin map and follow the power grid's settings, unchanged since release 2.0
     - none; documentation
     - done
   * - Q11
     - No record that the pin check ran or failed on a bad map
     - low
     - as P1
     - ``make check-pins-bad``
     - passes (``route-7``, ``signoff-10``)

Review of release 3.2
---------------------

Release 3.2 brings the flow's parasitics to the sign-off's and builds the clock trees again for them, after release 3.1 turned out to miss the core insertion limit where it is signed off. The plan's review gave V1 to V5. The floorplan document's section Clock trees, as drafted before the release layout, then went to a fresh reader who had only the requirements and that section and worked cases through it (W rows).

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 20 12

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - V1
     - Release 3.1 misses the core insertion limit at the sign-off's parasitics (3.045 ns by the sign-off's own arrivals), and no clock figure had a target there
     - high
     - the miss recorded first (pending row, README, run records marked); the tree built and judged at the sign-off's parasitics, with targets of 2.90 ns core, 3.4 ns divided, 0.55 ns skew and 0.65 ns at every crossing pair
     - the clock report on the sign-off's SPEF of release 3.1 (``parasitics-1``) and on the release layout; arrivals against the sign-off's ``sink`` lines (``correlation-1``)
     - done: the latest core register arrives at 2.783 ns at the slow corner on the release layout (``route-8``, trial 11, rebuilt by ``signoff-11``), 0.217 ns inside the limit, where release 3.1 arrived at 3.040 ns; every register within 1.6 ps of the sign-off's arrivals on trial 2 (``correlation-1``); the pending row is closed
   * - V2
     - The flow's via resistance is a tenth of the sign-off's, so a capacitance scale alone cannot correlate
     - high
     - the technology LEF's via resistance in every extraction and estimate; extraction by the open extractor, since the layout tool's own missed the sign-off's capacitance on most nets; each corner's scale in ``C_UNIT`` and in the estimates
     - ``scripts/spef_compare.py`` against the sign-off's SPEF of each corner (``correlation-1``)
     - done: every net equal at all three corners (1,534.5, 1,370.1 and 1,205.7 pF, 24.17 Mohm)
   * - V3
     - The flow's pessimism was its only setup margin, and figures drift after each repair
     - high
     - every setup repair gets a margin; every margin is derived from the residual against the sign-off plus the drift from the repair's parasitics to the final extraction (floorplan document, section Margins)
     - ``correlation-1`` (residual), route-8 trial 2 (drift)
     - done: setup margins of -0.04 ns at the tree, -0.065 ns at global routing and 0.01 ns in the ECO; hold 0.02, 0.02 and 0.05 (0.01 in shift); the release layout reads +0.258 ns of setup and +0.067 ns of hold at the sign-off
   * - V4
     - The hand-off's views and the integration notes' insertions differ from what was signed off, and the fast views would hide hold at the chip
     - medium
     - SPEF of the slow, typical and fast corners from the final extraction with the corner's scale; timing models of each mode and corner written from them, one corner a session; the insertion table from the clock report at the sign-off's parasitics
     - ``make handoff``; each SPEF's totals against the sign-off's of the same corner
     - done: three SPEF files and six models in the release run's hand-off; each SPEF equals the sign-off's of its corner on every one of 126,489 nets (1,625.8, 1,451.6 and 1,277.4 pF, 24.54 Mohm); the integration notes give the insertion at the sign-off's parasitics
   * - V5
     - A from-to group has no sign-off figure, because the sign-off keeps one worst path per endpoint
     - medium
     - groups are compared at their endpoints
     - ``make correlation`` (``scripts/correlate.py``, by unit and by clock pair)
     - done (``correlation-1``): endpoints near a miss within 2.1 ps (setup) and 1.7 ps (hold); four groups further apart, each with its cause
   * - W1
     - The draft's budget ended at 2.927 ns, over its own 2.90 ns target, and the spread it cited came from changing a setting, not from layouts of the same settings
     - high
     - the release tree (leaves at 120 ps) budgets 2.783 ns; the spread is now taken from three layouts that share one tree (trials 8, 10 and 11: 2.778 to 2.825 ns)
     - ``make clock-report`` on route-8's trials and on the release layout
     - done: 2.783 ns on the release layout; 2.778 to 2.825 ns over trials 8, 10 and 11
   * - W2
     - The targets did not bound ``scan_clk``'s skew across the three trees, and the section gave no shift-mode figure
     - high
     - the 0.55 ns skew target holds for every clock of both modes, ``scan_clk`` included; the arrivals table gives ``scan_clk`` at both corners; the bypass delay cells take the divider registers' place in shift mode
     - ``make clock-report`` in shift mode at both corners
     - done: ``scan_clk`` skew 0.445 ns slow and 0.316 ns fast on the release layout
   * - W3
     - The crossing-gate rule cannot meet both its pair limit and the port-register limit when the gate lies far up the tree, and the script does not fail when its trim stops on the pair guard
     - high
     - the section states when both limits can be met (gate within about 0.9 ns of the register's mean in the estimate); a stop on the guard is caught by the clock report's pair limit and the sign-off's port-register check, not by the script
     - the clock report and the sign-off's ``clocks`` check on the release layout
     - open in part: the script itself still does not fail on a guard stop; on the release layout the trim ended on its 0.30 ns guard, not on the pair guard, and the pairs are 0.31 and 0.34 ns
   * - W4
     - The 0.30 ns trim guard rests on an estimate error measured with the old parasitics
     - medium
     - the estimate error measured again on the release layout, from the tree's estimate against the sign-off's port-register figure
     - the sign-off's ``clocks`` check (port registers) on the release layout
     - done: ``close_toggle`` 0.28 ns ahead of its mean in the tree's estimate and 0.332 ns at the sign-off (worst port register, ``signoff-11``), an error of 0.05 ns, inside the 0.20 ns between the guard and the limit
   * - W5
     - The root-delay paragraph cited a trial for two changes and said the crossing pair stayed unchanged without a figure
     - medium
     - the paragraph cites trials 3 and 4, which differ in the delay cell only, and the tree-only trials for the builder's estimate, with the worst pair in each
     - route-8, trials 3 and 4
     - done: 3.013 to 2.930 ns at the latest core register, worst pair 0.45 and 0.43 ns
   * - W6
     - The divided trees had no budget and no measured figures
     - medium
     - a stage table for each divided tree's latest register and the arrivals table for all clocks of both modes, from the release layout
     - ``make clock-report``; the budget session on the release layout
     - done: half 2.885 ns, quarter 2.839 ns at the slow corner
   * - W7
     - A bank's read clock one buffer up runs ahead of its write clock, which the section did not weigh against the macro's collision window, and banks 6 and 7 had no read-path figure
     - medium
     - the section states the offset (one leaf delay, 0.2 to 0.3 ns) and names the 6.9 ns as the SRAM's slow clock to ``A_DOUT``; all eight banks now move
     - the sign-off's setup on every bank's read path
     - open in part: the macro's Liberty gives no collision window between its ports, and no simulation with delays drives a same-address read and write in one cycle
   * - W8
     - The core insertion target was not checked against the swath port's output budget, whose registers sit at the late end of the core tree
     - medium
     - the swath outputs are held by the sign-off's port budgets and reported by interface in the worst paths by group
     - ``make path-groups`` (swath out) and the sign-off's ``slack`` on the release layout
     - done: swath outputs +2.360 ns of setup at the slow corner (``make path-groups``); the sign-off's port budgets pass
   * - W9
     - Figures came from three layouts and several cited no run
     - medium
     - every figure of the clock section comes from route-8's trial 11 (the release layout) or names its trial or run
     - the release run's clock report against the section's tables
     - done: the section's tables equal the release run's clock report
   * - W10
     - No clock slew figure or limit was given for the tree's weak drivers
     - medium
     - the section names the sign-off's 150 ps limit at the typical corner; the release record gives the measured figure
     - the sign-off's ``clocks`` check
     - done: the worst clock slew at a clock pin is 81 ps at the typical corner against the 150 ps limit (``signoff-11``, release layout)
   * - W11
     - The via arithmetic counted eight cuts where a pin to Metal4 and back passes six
     - low
     - corrected to six cuts, 120 ohm, about 12 ps for 100 fF
     - none; documentation
     - done
   * - W12
     - Settings needed to reproduce the tree were not named
     - low
     - the section names ``cts_ndr``, ``cts_leaf_slew``, ``crossing_gate_margin``, ``crossing_trim_guard``, ``crossing_trim_limit`` and the ``set_dont_touch`` on the divider outputs; the fanout limit is the kit Liberty's
     - none; documentation
     - done

Review of the metal rehearsal
-----------------------------

A metal-only fix is rehearsed on release 3.2's layout (run ``metal-1``). The plan's review gave M1 to M5. The rehearsal's documents (its run record, the specification's and the interface document's sections on revision and metal fixes, the integration notes on spare cells) and its scripts and configuration then went, before the rehearsal's sign-off run, to a fresh reader who had only the requirements and those files (X rows).

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 20 12

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - M1
     - Gate choices by unit region forced limit breaks: the readout region's box spans most of the die, a least-slack gate is often upsized, and clock-tree, hold, tie and diode cells were not excluded
     - high
     - a reach estimate from the DEF first (``scripts/spare_reach.py``), choices by floor position among logic gates only, each within the estimated reach and its path's slack, a stronger replaced drive recorded, extreme cases as scratch trials
     - ``make metal-candidates``; the run record's reach table and each change's estimated and measured cost; the scratch trials
     - done: 97,984 logic gates measured; the four gates chosen by the stated rules at 25 to 230 um, estimated against measured cost in ``metal-1``; bank 7's ``_2`` gate rebuilt from a ``_1`` spare, recorded; the forwarding-loop gate and the farthest gate as scratch trials (-0.064 ns and +1.366 ns)
   * - M2
     - A kept break cannot pass, the rehearsal's verdict would mix with the release's, a new configuration has no record rows, it would double CI's time, and ``METAL`` = 1 belongs to the first real fix
     - high
     - the rehearsal must pass its own sign-off; its own make target, configuration, verdict line and record rows; ``make signoff`` runs it after the release's sign-off, CI does not; ``METAL`` bit 7 (0x03020080), values with bit 7 set reserved in the interface document
     - the rehearsal's sign-off with ``--record``; ``make signoff`` of the job's last commit; CI's time
     - done: the rehearsal's sign-off SIGNOFF PASS with 30 checks and ``--record`` (``metal-1``); ``make signoff`` prints both verdicts (``signoff-12`` and ``signoff-13``, SIGNOFF PASS on each line); CI does not run it and took 30 minutes
   * - M3
     - The release bench's faulty copy with ``METAL`` = 1 would collide with the patch, and the release-2.1 comparison checks its own ``REVISION`` value
     - medium
     - ``eco/`` patches for the built value, the bench's expected value and the comparison's value; the release's faulty copy unchanged; a faulty copy of the rehearsal's own
     - ``make metal-bench-bad``, ``make metal-release21-diff``, ``make metal-release21-diff-bad``; ``make bench-bad`` on the release
     - done: the patched bench passes and fails on its copy with 0x81; the comparison passes four seeds and fails on the release's RTL; the release's ``make bench-bad`` is unchanged
   * - M4
     - Incremental routing moves neighbours and clock trunks, so a ceiling on rerouted nets is a guess, ``[frozen]`` ``clock_tree`` does not see trunk wiring, and antenna repair adds diodes
     - medium
     - only the changed nets are routed, every other net held as special wiring and the changed nets spliced into the start DEF; an exact goal on rerouted nets; no diode repair; the grid's layers held
     - ``[frozen]`` figures of the rehearsal's sign-off; its clock report against release 3.2's
     - done: ``[frozen]`` passes 10 of 10 items with no cell added, removed, moved or resized and exactly 21 nets rerouted, two of them held nets that the plan had to release; no diode added; the clock report within 1 ps of release 3.2's
   * - M5
     - A change to ``flow/`` reruns the tree stage and takes the rehearsal off release 3.2's database
     - low
     - the crossing-gate script's guard-stop failure and the cure for the 14 ps wait for the next base layout
     - ``make signoff`` of the job's last commit gives release 3.2's figures
     - done: no file under ``flow/`` changed; ``make signoff`` of ``34edd1b`` gives release 3.2's figures (``signoff-13``); the crossing-gate script and the select net's slew are listed for the next base layout
   * - X1
     - Metal5 and ``Via4`` were held in ``[frozen]``, but two input nets of the readout change had Metal5 wire in release 3.2, which a reroute on Metal1 to Metal4 removes
     - high
     - ``[frozen]`` holds the grid's ``TopVia1`` and ``TopMetal1`` and the chip's empty ``TopVia2`` and ``TopMetal2``; the record says where Metal5 changes
     - ``signoff run --only frozen`` before the full run, then the sign-off
     - done: the first check failed on Metal5 and ``Via4`` (two nets); with the grid's layers held, the sign-off's ``frozen`` passes
   * - X2
     - The 0.1 ns margin did not hold for the merge engine's change: its estimated 0.797 ns cost became 0.876 ns, which leaves 0.025 ns and makes it the block's worst path
     - high
     - recorded as measured; the estimate's error for each change is in the run record with its cause, and the scratch trial on the forwarding loop shows the limit
     - ``make metal-paths``; the sign-off's ``slack``
     - done: the sign-off reads +0.025 ns on that path, the block's worst; the cause of each estimate error is in ``metal-1`` (weak input drivers slowing under the added wire); the forwarding-loop trial at 230.9 um misses by 0.064 ns
   * - X3
     - The start is ``make layout``'s rebuild, and nothing compared it with release 3.2
     - high
     - ``make metal-layout`` stops unless the rebuilt final DEF has the checksum recorded in ``eco/metal.mk``; the release's clock report on the rebuild equals release 3.2's record
     - the checksum check in every ``metal-layout``; ``make clock-report`` on the rebuild
     - done: the rebuild gives 2.783 ns core, 2.885 and 2.839 ns divided, as release 3.2's record
   * - X4
     - Changed nets are rerouted whole, and only paths through the rebuilt gate were timed, so paths into the other loads of a changed input net went unchecked
     - medium
     - ``make metal-paths`` times the worst setup and hold through every net whose wiring changed, in both modes at both corners, before and after
     - ``make metal-paths``
     - done: the least setup slack through a changed net is the merge engine's (0.025 ns); the least hold slack 0.183 ns, on a released net
   * - X5
     - The released nets came from a failed first run, and nothing timed them
     - medium
     - the released nets are timed with the changed ones; the cause (no protected way into the revision pairs' and spares' pins) is listed for the next base layout
     - ``make metal-paths``
     - done: ``net12482`` loses 0.033 ns of setup (3.619 ns left), the deinterleaver's net 0.002 ns; open for the next base: pin access over the spares and pairs
   * - X6
     - The choices could not be reproduced: no command, no join of slack and cost, no rule for the lane's gate, and "a path with room" is no rule
     - medium
     - ``make metal-candidates`` writes the reach table and the slack of every gate of the four regions and applies the stated rules with their tie-breaks
     - ``make metal-candidates``
     - done: the rules give the four gates of the plan
   * - X7
     - The exact count might be judged otherwise by the sign-off, and the splice and the stage's count had no failing test
     - medium
     - ``signoff run --only frozen`` before the full run; ``make metal-splice-bad``; the stage stops when its count differs from the plan's
     - ``signoff run --only frozen``; ``make metal-splice-bad``
     - done: the sign-off counts 21 rerouted nets, as the plan; the splice stopped on a held net with a pin added and on a moved cell. The first frozen check also counted one cell removed, the tie-low left without any connection, so the pair now swaps its cells' nets
   * - X8
     - The hand-off views are not rehearsed
     - medium
     - none; the rehearsal's layout is never handed off, and the views follow the same scripts as the release's
     - none
     - open: no view was written from the rehearsal's layout
   * - X9
     - Every rebuild keeps the function, so no logic change, two-spare change, far-corner gate, hold fix or ``METAL`` count is exercised
     - medium
     - the far gate and a two-spare change are scratch trials; what was not tried is listed in the run record and the integration notes
     - the scratch trials
     - open in part: a change of function, a hold fix and a fix that needs a register were not tried
   * - X10
     - The 14 ps came from one path, but the record turned it into a bound for all crossings
     - low
     - the record gives the spread over every crossing endpoint within 0.5 ns from the trace
     - the trace of the worst path (``metal-1``, section Choice of the changes)
     - done: 48 crossing endpoints, 10 to 13.9 ps
   * - X11
     - The integration notes spoke of the released layout and the next ``METAL`` count, the not-checked list said no fix was tried, and the specification's "Metal1 and above" ignored the held layers
     - low
     - the integration notes and the specification rewritten from the rehearsal's measurements
     - none; documentation
     - done
   * - X12
     - ``TopVia2`` and ``TopMetal2`` were not held, and no GDS comparison of the base layers was made
     - low
     - both held empty in ``[frozen]``; the base layers rest on ``[frozen]`` ``base_layers`` (same cells in the same places)
     - the sign-off's ``frozen``
     - open in part: no XOR of the base layers between the two GDS files
   * - X13
     - No rule checked the fanout limit on an input net that gains a spare
     - low
     - the stage stops if a net would exceed 8 loads
     - the stage's log
     - done: 7 loads at most
   * - X14
     - The finish session ran the router's check twice, and the splice took the start's vias without comparing them
     - low
     - the direct check removed; the splice compares the VIAS sections too
     - the splice on the rehearsal's session DEF
     - done: the spliced DEF is unchanged by the added comparison

Review of release 3.3
---------------------

Release 3.3 mends two faults of release 3.2: ``QUEUE_DROPS`` counted the operations of frames handed before a core reset (S1), and no timing session followed the registers' clear arcs, so the paths from a clearing register into running domains, which the specification says are timed, were not (S2). The constraints that time them give some of these paths more than one core cycle (specification, section Resets). Those constraints, with the RTL and the interface document, then went to a fresh reader who had only those files and who worked resets at each edge of the lane schedule through the RTL (Z rows). The bench run that injects unknown values where the constraints let a capture go found Y1 and Y2. The first layout's clock misses, traced in run ``route-10``, are T1 and T2. Each row's status comes from the release run ``signoff-15``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 20 12

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - S1
     - The specification's first constructed overload at 16 spots, with ``core_rst_n`` low for 16 cycles just after the 24th frame's handover: ``QUEUE_DROPS`` reads 70 (16 at 8 spots) where the interface document gives 0, because the lanes' stale operations fill the queues that the merge engines empty during the clear
     - medium
     - the serializer keeps its streams off while the clear runs
     - bench run ``core_reset_stale`` (every counter and both buffers after the reset), with its faulty copy in ``make bench-bad``; ``make release21-diff``
     - done: 0 at every spot count; the faulty copy reads 70; the comparison with release 2.1 differs only in ``REVISION`` and in lower ``QUEUE_DROPS`` answers
   * - S2
     - With the clear arcs switched on, release 3.2's layout has 38,499 functional endpoints behind a clear, of which 12,457 miss setup at the slow corner (worst -15.31 ns, the quarter reset through the geometry unit); the constraints, the flow and the sign-off never timed them
     - high
     - both modes' constraints switch the arcs on, so the flow repairs and the sign-off judges these paths; paths whose capture the same reset makes irrelevant get 8 or 2 core cycles, each group with its reason
     - ``make clear-arcs`` in each mode and corner, with its faulty copy in ``make clear-arcs-bad``; the sign-off's timing
     - done: on release 3.3's layout 38,499 functional endpoints have a path through a clear and none misses (worst setup +0.231 ns, hold +0.510 ns, ``signoff-15``)
   * - Z1
     - A half reset of the minimum 16 cycles lets the master, which leaves reset two cycles before the half domain, sample the AXI outputs at the 15th core edge after the clear, one edge before the 16 cycles first given to those paths
     - low
     - the AXI outputs' paths through a clear get 2 core cycles
     - ``make clear-arcs``
     - done
   * - Z2
     - A 16-cycle reset port can give a 15-cycle synchronized reset; a lane's ``u_product_q`` taken at the 15th edge is then used after the fix-up's flags have fallen, which the 16 cycles first given to the lanes' products let go
     - low
     - the lanes' and the fix-up's paths through a clear get 2 core cycles, the held registers' 8
     - ``make reset-garbage`` (unknown values at the edges let go)
     - done: passes at 1 and at 15 edges
   * - Z3
     - The constraints named a bench run with unknown values as evidence before it existed
     - medium
     - ``make reset-garbage`` and ``make reset-garbage-bad`` written, in CI
     - ``make reset-garbage``
     - done: 17 of 17 runs pass; both faulty inputs fail
   * - Y1
     - Unknown values in the held-close counter or in the readout's ``switch_wait`` and ``pending`` at the edges after a half reset reach ``CLOSES_HELD`` and stall the readout; only the ``close_event`` mask keeps them out
     - medium
     - those paths keep one core cycle and are met; only registers whose value goes unused are let go
     - ``make reset-garbage`` groups ``held_counter`` and ``readout`` (not in the target); ``make clear-arcs``
     - done
   * - Y2
     - A lane's ``gained_core_q`` is masked only through the half reset's select of the sample, so an unsettled product could still reach it through a glitch
     - medium
     - its paths keep one core cycle and are met
     - ``make clear-arcs``; the sign-off's timing
     - done: no such path misses on release 3.3's layout (``signoff-15``); the offset and gain registers' clears into it get 2 cycles, checked by ``make reset-garbage`` with unknown spot inputs
   * - T1
     - Release 3.3's first layout (``signoff-14``): the crossing-gate script hangs ``close_toggle``'s clock pin on a tree net three levels up, a ``sg13g2_buf_2`` net, and the register's wire of about 200 um slows the 93 half-clock sinks below it by 0.16 ns; half skew 0.670 ns, scan skew 0.849 ns and latest 3.194 ns, 14 crossing pairs over 0.7 ns
     - high
     - a moved register takes its clock through a tap buffer beside the tree net's driver
     - ``make clock-report`` at both corners in both modes; ``cts/crossing_gates.rpt``
     - done: half skew 0.322 ns, scan skew 0.434 ns and latest 2.718 ns, worst pair 0.488 ns (``signoff-15``)
   * - T2
     - The tree builder leaves ``sg13g2_inv_2`` cells on the 300 um nets of the register file's gated subtrees, which route to 40 to 60% more capacitance than its estimate: the latest half registers take 1.14 ns from their clock gate, and with the tap alone the scan clock's skew is 0.723 ns and its latest register 3.069 ns (``route-10``, trial 1)
     - high
     - every clock buffer or inverter whose estimated slew exceeds the leaves' aim steps up one size after the trees are built
     - ``make clock-report``; ``cts/clock_sizing.rpt``; ``make utilization``
     - done: 494 cells sized; every clock limit met at both corners; utilization 64.00% (``signoff-15``)
