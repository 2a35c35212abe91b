Integration notes
=================

Nzara-DIL is delivered as a hard block, ``nzara_dil``, for the top level of the acquisition ASIC. It is one flat level with twelve SRAM macros, one supply pair on TopMetal1, one functional clock (``core_clk``), a scan clock and three resets. This note gives the chip team what it needs to place, clock, power and test the block. Release 3.3 is a layout in release 3.1's outline with release 3.1's pins, ``REVISION`` reading 0x03030000, ``QUEUE_DROPS`` mended after a core reset and the paths through the registers' clears timed and met (run ``signoff-15``, README). Every figure below comes from release 3.3 unless it names another run. Release 3.2's layout has paths through clears that miss one core cycle (run ``clear-arcs-1``), so its views should no longer be used. Port functions and registers are in the interface document, the structure in the specification, and the outline and macro places in the floorplan document.

Pins
----

Every signal pin stands on the die edge, on Metal3 along the west and east sides and on Metal2 along the north and south sides, as a 0.2 um wide shape that reaches 0.72 um into the die, centred on a routing track. No pin stands on an edge stretch that a macro or its halo covers. The supplies have no edge pins (see Power).

From release 3.1 the pin map is designed and held. Each group of ports takes one stretch of a side, and within it the pins follow in the order below at one pitch, the bits of a bus in index order. The order runs away from the southwest corner, so a higher index or a later port lies further north on the west and east sides and further east on the north and south sides. Within each AXI channel the address or data bus comes first, then the strobe or response bits, then valid and ready. The stretches come from the die, the macro places and the channel widths of the floorplan, which are fixed settings, and not from the cell placement. A later layout in this outline and floorplan therefore keeps every pin's name, layer, centre and size. The places below count along the side from the die's origin in its southwest corner, to the centre of the first and the last pin.

.. list-table::
   :header-rows: 1

   * - Group
     - Side, layer
     - Ports in order
     - Pitch (um)
     - First to last pin (um)
     - Pins
   * - ``reset``
     - west, Metal3
     - ``core_rst_n``, ``half_rst_n``, ``quarter_rst_n``
     - 3.36
     - 80.22 to 86.94
     - 3
   * - ``samples_low``
     - west, Metal3
     - ``smp_data[0]`` to ``[31]``, ``smp_slot0``, ``smp_valid``, in the channel of the delay-line pair D0 and D1
     - 3.36
     - 636.72 to 747.60
     - 34
   * - ``samples_high``
     - west, Metal3
     - ``smp_data[32]`` to ``[63]``, in the channel of D2 and D3
     - 3.36
     - 1248.66 to 1352.82
     - 32
   * - ``clock``
     - south, Metal2
     - ``core_clk``, ``scan_clk``
     - 3.84
     - 37.92 to 41.76
     - 2
   * - ``encoder_test``
     - south, Metal2
     - ``enc_angle[0]`` to ``[31]``, ``enc_radius[0]`` to ``[23]``, ``enc_valid``, ``quarter_phase``, ``test_mode``, ``scan_en``, ``scan_in[0]`` to ``[15]``, ``scan_out[0]`` to ``[15]``
     - 3.84
     - 84.00 to 433.44
     - 92
   * - ``axi``
     - north, Metal2
     - AW, W, B, AR and R channels in that order, then ``half_phase``
     - 3.84
     - 688.80 to 1095.84
     - 107
   * - ``swath``
     - east, Metal3
     - ``swath_data[0]`` to ``[127]``, ``swath_valid``, ``swath_ready``, ``swath_last``, ``swath_window_end``
     - 3.78
     - 1145.76 to 1640.94
     - 132

The two sample groups stand 501.06 um apart, from ``smp_valid`` to ``smp_data[32]``, because each half of the word enters by the channel of its delay-line pair. The committed map, ``flow/pin_map.csv``, gives every pin's group, layer, centre and size, each group's stretch, and that gap. The hand-off holds the same places as written from the final DEF (``nzara_dil.pins.csv``, with each side's groups and spans in ``nzara_dil.pins.txt``). The TopMetal1 supply straps are not part of the pin map. They follow the power grid's settings, which are unchanged since release 2.0.

From release 3.1 on, the map changes only in a commit that renews it, together with the floorplan change that caused it if there is one. That commit gives the reason, and these notes then give the number of pins that moved against the last release. Release 3.1 itself moved every one of the 402 signal pins against release 3.0, where the pin placer had ordered them, and 400 against release 2.1 (``swath_data[5]`` and ``swath_data[19]`` happen to keep their places). No pin changed its side or layer. Releases 3.2 and 3.3 keep release 3.1's map: no pin moved, and the pin check holds both layouts of each to the committed map.

Clocks
------

``core_clk`` enters on the south edge near the southwest corner, beside ``scan_clk``, and goes straight to the root mux in that corner. The block builds its own trees from there: the core tree behind a matched delay cell and a root buffer, and the half and quarter trees behind the two dividers. The chip therefore brings one clock to one pin, and the block's divided clocks are not ports.

The chip balances its other ``core_clk`` sinks against the block's insertion delay, the arrival of the clock edge at the block's registers counted from the ``core_clk`` pin. The table gives it from the clock report at the sign-off's parasitics (the final layout extracted with the technology LEF's via resistance, capacitance times 1.12 at the slow corner and 0.88 at the fast, one corner a session).

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean (ns)
     - Least (ns)
     - Most (ns)
   * - slow
     - 2.592
     - 2.305
     - 2.718
   * - fast
     - 1.150
     - 1.025
     - 1.236

These figures are from the clock report of release 3.3's layout (run ``signoff-15``); release 3.2's were 2.617 ns mean and 2.783 ns latest at the slow corner (``signoff-11``). Earlier releases gave figures at the flow's older parasitics, which read the slow corner 0.16 to 0.17 ns early: release 3.1's mean was 2.86 ns and its latest register 3.04 ns at the parasitics used here, where its notes gave 2.70 and 2.87 ns (run ``parasitics-1``). The least arrival at the slow corner is that of the eight bank read clocks that stand one buffer up the tree (floorplan document, section Clock trees). The mean is the value to give the chip's tree builder as the pin's insertion delay. The timing models carry the same tree as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, but the minimum there belongs to the two divider registers, which take the root clock ahead of every tree. A tree builder that balances to that minimum would clock the block almost a whole insertion delay late.

Port budgets
~~~~~~~~~~~~

The block was closed to these budgets, each counted from the mean clock arrival at the block's registers. An input budget is the time that the chip's logic may take after that clock edge, and an output budget is the time that the chip needs before the next capturing edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Period (ns)
     - Input (ns)
     - Output (ns)
   * - ``smp_*``
     - ``core_clk``
     - 8
     - 3.6
     -
   * - ``swath_*``
     - ``core_clk``
     - 8
     - 4.0
     - 4.0
   * - ``half_phase``, ``quarter_phase``
     - ``core_clk``
     - 8
     -
     - 4.0
   * - ``axi_*``
     - ``half_clk``
     - 16
     - 8.0
     - 8.0
   * - ``enc_*``
     - ``quarter_clk``
     - 32
     - 12.8
     -
   * - ``scan_in``, ``scan_out`` (shift)
     - ``scan_clk``
     - 40
     - 10.0
     - 10.0

The reset ports go into two-register synchronizers. The block bounds its own path from each reset pin to the first stage at 8 ns and checks no hold there, so the chip can drive the resets from any clock or none.

Phase outputs
~~~~~~~~~~~~~

``half_clk`` and ``quarter_clk`` rise on ``core_clk`` edges. ``half_phase`` is high in each core cycle that ends on a ``half_clk`` rising edge, and ``quarter_phase`` in each core cycle that ends on a ``quarter_clk`` rising edge. Both are ``core_clk`` register outputs. The AXI ports are sampled and change only at the ``core_clk`` edge that ends a cycle with ``half_phase`` high (except that a half reset takes the AXI outputs low at the core edge at which it takes effect, see Resets), and the encoder ports only at the edge that ends a cycle with ``quarter_phase`` high. The chip's AXI master and encoder interface run on ``core_clk`` and use the phase outputs as enables. For example, when ``half_phase`` is high in cycle ``n``, the block samples the AXI inputs at the end of cycle ``n``, and a master that changes its outputs at that same edge has until the end of cycle ``n + 2``, the next half edge.

The timing models relate the AXI and encoder pins to ``core_clk``, the only functional clock pin. The chip's constraints must therefore make these paths multicycle paths of ``core_clk``: ``set_multicycle_path -setup 2`` and ``-hold 1`` to and from ``axi_*``, and ``-setup 4`` and ``-hold 3`` to ``enc_*``. The chip must not divide ``core_clk`` itself for these ports, because its divider would not follow the block's, which stops and restarts with the core reset.

Resets
------

``core_rst_n``, ``half_rst_n`` and ``quarter_rst_n`` are active low and asynchronous at the pins. Each must be held low for at least 16 ``core_clk`` cycles while ``core_clk`` runs, because the dividers stop and settle only with the clock running (interface document, section Resets). The three are independent and need no order, so at power-up they are simply asserted together and released together. ``half_rst_n`` is the reset of the AXI4-Lite interface, and the master must be held in reset with it. The AXI outputs go low at the core edge at which the half domain enters reset, which can fall between half edges, and a transfer in progress is abandoned.

After the release a domain leaves reset at the second ``core_clk`` edge. The first half and quarter edges are the fourth ``core_clk`` edge after ``core_rst_n`` rises, and both phase outputs stay low until then. The first AXI transfer is accepted at the second half edge after the half domain leaves reset. After every core reset the block clears both buffers of every bank, which takes 512 core cycles with ``STATUS.CLEARING`` high, and samples handed to the lanes meanwhile are counted in ``CLEAR_DROPS`` and not merged. The front end should therefore start its frames once ``CLEARING`` has fallen.

In test mode (``test_mode`` high) the block holds all three of its synchronized resets inactive.

Power
-----

The supplies are ``VDD`` and ``VSS``. The block's grid has Metal1 rails along the rows, Metal5 stripes over the SRAMs, and TopMetal1 straps over the whole block, which are its supply pins. The straps run north to south over the full core height, 2.2 um wide, with each net repeating every 50.4 um and ``VDD`` and ``VSS`` alternating 25.2 um apart. The chip connects with TopMetal2 straps that run east to west across them, with TopVia2 at the crossings. The hand-off lists every strap with its position (``nzara_dil.pins.csv``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Static drop, the block's own share, fed at every TopMetal1 strap
     - 0.063% (0.75 mV) on the worse rail
     - ``signoff-15``
   * - Static drop allowed for the chip as a whole, per rail
     - 3%
     - requirement
   * - Power on the sustained workload, typical corner
     - 132.1 mW, 63.6 mW of it in the SRAMs and 15.8 mW in the clock trees' buffers, inverters, muxes and clock gates
     - ``signoff-15``

The chip's grid down to the straps must keep its own drop within what is left of the 3%.

TopMetal2 is left to the chip. The block's GDS has no TopMetal2 or TopVia2 shape, and TopMetal1 only in the straps, so TopVia2 can land on any strap. TopMetal2 lines over the block must keep the kit's recommended rule TM2.bR, which asks for 5.0 um of space between two TopMetal2 lines where one of them is wider than 5.0 um and they run side by side for more than 50 um.

The block carries no metal or active fill. Its rows are closed with filler cells only. Fill and the density checks are left to the chip, which runs them over the whole die with the block in place.

Scan
----

Sixteen scan chains run from ``scan_in[i]`` to ``scan_out[i]``. Every register is a scan flop, and each chain stays within one clock domain, so no chain needs a lockup latch. With ``test_mode`` high the root mux selects ``scan_clk``, both dividers are bypassed so that ``scan_clk`` clocks every register, the resets are held inactive and the SRAMs are never written. ``scan_en`` high shifts the chains. Shift is timed at 25 MHz (``scan_clk`` at 40 ns) with its own constraints and timing models.

The hand-off lists each chain's clock domain, length and end registers (``nzara_dil.scan_chains.txt``). In release 3.3's layout (``signoff-15``) the longest chain holds 1,288 registers (half clock), which takes 52 us to shift at 25 MHz. Spare cells hold no state and are in no chain. In functional use ``test_mode`` and ``scan_en`` are tied low.

Supported motion
----------------

With combining in the lanes, the bank queues drop no operation for a spot pitch of 1.0 to 1.5 cells, any motion from 0 to 1 cell per frame and every scan angle. The same holds under encoder jitter that displaces the head by up to 0.5 cell on each axis at random in every frame, with at most 15 of the 16 queue entries in use (specification, section Supported scan geometry). That is why the block uses the bank map ``M274`` from release 2.1 on, since release 2.0's ``M234`` filled a queue and dropped under such jitter. A jitter that alternates between two head positions in every frame, placed so that many spots cross one cell edge together, is outside the supported geometry and can make either map drop, counted in ``QUEUE_DROPS``.

Following the head with windows is the narrower limit. A closed buffer leaves within the window period of 568 core cycles only up to about ``d / 142`` cells per frame, where ``d`` is the head's travel across a window (21 to 64 cells by angle and pitch at ``SPOTS`` = 16), so the limit lies between 0.150 and 0.449 cells per frame. Above it closes are held, and samples outside the open window are counted in ``OUTSIDE_SAMPLES`` and lost, 5.1% of them at 0.25 and 67% at 1.0 cell per frame (queue model, full sweep at ``SPOTS`` = 16 with ``M274``; the limit comes from the port, whatever the map). The inspector must keep its sweep below the limit for its geometry or accept that loss. The limit is set by the 128-bit port, which carries 16 cells per quarter cycle. This is the open item of the specification.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` from the final layout, after the clock report of that layout. Each timing model is written in a layout session with only its own corner loaded, since with both corners loaded the fast model takes the slow corner's clock-to-output and hides hold misses at the chip. The models are written from the mode's constraints without their ``set_driving_cell`` lines, because a driving cell on the clock pin would count into every arc. The target then checks that every file is there, is not empty and stands in ``MANIFEST``, which lists each file with its corner and mode.

.. list-table::
   :header-rows: 1

   * - File
     - Corner, mode
     - Made by
     - Leaves out
   * - ``nzara_dil.gds``
     -
     - the finish stage, which streams the DEF and merges the kit's cell and SRAM layouts
     - fill, and anything on TopMetal2
   * - ``nzara_dil.lef``
     -
     - the layout tool's abstract, in the slow functional session
     - wiring inside the block, which it shows only as obstructions per layer
   * - ``nzara_dil_func_slow.lib``, ``nzara_dil_func_typ.lib``, ``nzara_dil_func_fast.lib``
     - slow, typical, fast, func
     - the layout tool's timing model, with the constraints of the functional mode and the corner's SPEF below
     - the multicycle relation of the AXI and encoder pins, the port budgets, and scan
   * - ``nzara_dil_shift_slow.lib``, ``nzara_dil_shift_typ.lib``, ``nzara_dil_shift_fast.lib``
     - slow, typical, fast, shift
     - as above, with the shift constraints (``test_mode`` and ``scan_en`` high)
     - every ``core_clk`` arc and the capture cycle of scan
   * - ``nzara_dil_slow.spef``, ``nzara_dil_typ.spef``, ``nzara_dil_fast.spef``
     - slow (capacitance x1.12), typical (x1.0), fast (x0.88)
     - the final stage's extraction, as the sign-off makes it: the kit's rules, the technology LEF's via resistance (20 ohm a cut of Via1 to Via4), one nominal extraction with the corner's scale in the ``C_UNIT`` line and resistance unscaled
     - coupling capacitance below 0.1 fF, which is grounded
   * - ``nzara_dil.v``
     -
     - the layout tool's netlist writer, without fill, decap, tap, end-cap and antenna-diode cells
     - supply pins, and the antenna diodes that the parasitics name
   * - ``nzara_dil.physical.v``
     -
     - the same, with every cell and the supply pins
     -
   * - ``nzara_dil.func.sdc``, ``nzara_dil.shift.sdc``
     - func, shift
     - copies of the project's constraints
     - the helper that they source for budgets at the mean clock arrival, which belongs to the project's sign-off set-up
   * - ``nzara_dil.pins.csv``, ``nzara_dil.pins.txt``
     -
     - ``scripts/pin_map.py`` from the final DEF
     -
   * - ``nzara_dil.scan_chains.txt``
     - shift
     - the chain stitching at placement
     - the order within each chain, which a test tool traces from the netlist
   * - ``crossing_pairs.csv``
     - slow, fast, func
     - the clock report (``make clock-report``)
     -
   * - ``nzara_dil.spares.csv``
     -
     - ``scripts/spare_list.py`` from the final DEF
     - nothing: every spare cell, tie cell and revision pair

The netlist with supply pins is the one for LVS and for flat timing with the parasitics. The one without is for simulation and equivalence checks.

Scan shift has timing models of its own. The chip times ``scan_in`` and ``scan_out`` against ``scan_clk`` at 25 MHz, and the functional models have no ``scan_clk`` arc. The chip's shift timing loads the shift models and holds ``test_mode`` and ``scan_en`` high, as the block's own shift constraints do. Capture (``test_mode`` high, ``scan_en`` low) has neither constraints nor models. Its paths are the functional ones, timed at 8 ns in the functional mode, and at 40 ns they keep a wide margin for setup.

Spare cells and revision
------------------------

The block holds groups of spare gates for metal-only fixes (specification, section Revision and metal fixes). ``nzara_dil.spares.csv`` lists every spare cell with its instance name, cell, group, unit region, place and orientation in um, and the tie cell that holds its inputs low. The same file lists the eight revision pairs of ``REVISION.METAL``, the bit that each pair gives, which of its two cells drives the bit and where both lie. Spare instances are named ``spare_<region>_<n>_<cell>`` (``inv_0``, ``inv_1``, ``nand2``, ``nor2``, ``xor2``, ``xnor2``, ``mux2``, ``a21oi``, ``o21ai``), the three tie cells of a group ``spare_<region>_<n>_tie_<k>`` and their nets ``spare_<region>_<n>_low_<k>``, so a fix can find them by name in the netlist as well.

A metal-only fix is made as an ECO on the block's layout as released, with its RTL and testbench patches, its own synthesis for the equivalence check and its own sign-off configuration that keeps the base layers. The rehearsal on release 3.2's layout (run ``metal-1``, ``make metal-layout``) shows the steps. A layout session reads the final DEF, disconnects each spare's inputs from its tie net, wires them and its output to the logic, and leaves the old gate in place with its output open. Every other routed net is held as fixed special wiring while the router routes only the changed nets, and their routes are then spliced into the released DEF, so no other wire moves. The stage adds, moves and resizes no cell, and extracts and times the result as the flow's last stage does. Its configuration (``signoff/nzara_dil_metal.toml``) adds ``[frozen]`` against the released DEF, with base layers, ports, pins, outline and clock tree kept, the grid's ``TopMetal1`` held and ``TopMetal2`` held empty, and goals of no cell added, removed, moved or resized and an exact count of rerouted nets. A real fix moves ``METAL`` to the next count, and its RTL patch sets the same value, so that the equivalence check and the testbench expect it. The block's views must then be written again from that layout. Fill belongs to the chip, and a chip that fills again after a metal-only fix must keep its active fill as it was. ``REVISION`` reads 0x03020000 as released and 0x03020080 in the rehearsal, which is never handed off.

The rehearsal measured what a fix costs. A gate rebuilt from a spare 25 to 230 um away cost its path 0.18 to 0.88 ns of setup slack at the slow corner, from 18% less to 144% more than the estimate from the Liberty and the wire's resistance and capacitance. The estimate missed most where an input driver is weak, since that driver slows under the added wire. Plan a fix on a path with about 1 ns of slack for a spare 200 um away, and 0.35 ns for one 40 um away. Five changes (four rebuilds and one revision bit) changed the wiring of 21 nets and added 1,356 um of wire. The unused cell of a revision pair and some spare inputs lie under other nets' Metal2, so the router cannot reach them without moving one held wire each, which the fix's plan must then name. The stage ran in about four minutes, and its sign-off took as long as a release's.

Fixes that fit are gate-level changes near a group: an inverted or swapped term, an added XOR into a map or a compare, a MUX that selects another source, or an AND-OR term. A lane has two groups (four XOR-type gates, two MUX2, two of each AND-OR-invert and OR-AND-invert cell and four inverters), and each bank channel two groups for its two merge engines, so a fix that needs more gates in one merge engine than its channel holds, such as a change to the whole 9-bit forwarding compare, does not fit. A fix that needs a new register does not fit either, because the groups hold none. The groups carry no antenna diode, so a long new wire is kept within the antenna rule by changing layers on the way.

Not checked
-----------

These were not checked for the block, each for the reason given.

- Metal and active fill, and the density rules, were not run, because fill belongs to the chip and depends on what lies above and around the block.
- The kit's extra DRC rules are left out of the regular sign-off run, because they take over an hour at this size. They ran once on the layout of each release from 1.0 to 3.3 (runs ``drc-extra-1`` to ``drc-extra-7``) and found no marker in any.
- Hold in capture was not timed, because no constraint file describes that mode. The bypass delay cells match the trees' arrivals to those of the functional mode, so the functional hold results are the closest guide.
- The timing models were not compared with a flat timing run of the block inside a chip, since no chip exists yet. The first flat run at the chip, with ``nzara_dil.physical.v`` and the parasitics, should compare the boundary paths with the models.
- A metal-only fix was rehearsed on release 3.2's layout (run ``metal-1``), with four gate rebuilds and one revision bit. A fix that changes the block's function, a hold fix, a fix that needs a register, and one that needs more gates of a kind than a group holds were not tried. No view was written from the rehearsal's layout.
- The static drop was taken with an ideal supply at every TopMetal1 strap, so it shows the block's own share only. Dynamic drop and electromigration in the chip's grid were not looked at.
- Antennas on nets that cross the block's edge were not checked, because the wire outside belongs to the chip. The abstract gives each pin's antenna areas for the chip's own check.
