Nzara-DIL specification
=======================

Nzara-DIL is the multi-spot deinterleaver of a darkfield wafer inspector's acquisition ASIC. The front end interleaves the samples of ``SPOTS`` laser spots, four per core cycle. ``SPOTS`` is the block's sizing parameter, 8 to 16 with throughput in proportion, and is 16 in this implementation, the planned spot count. The block delays every spot so that the leading spots line up with the rest, corrects each sample (dark offset, gain, slow baseline), rotates the spot's fixed offset by the scan angle to find its cell in a window of the wafer map, and keeps an 8-bit peak and a 24-bit sum per cell in double-buffered SRAM banks. Closed windows leave as lines on a 128-bit stream, and the block is configured over AXI4-Lite. It is one flat level, ``nzara_dil``, in IHP SG13G2 with twelve two-port 512 x 32 SRAMs and about 102,000 standard cells from synthesis at ``SPOTS`` = 16 (run ``synthesis-3``). Of the values 8 to 16, 16 comes nearest the planned 105,000 cells.

What is seen at the ports and registers, with every format and the outcome wherever requests meet, is in the interface document. This document gives the structure that produces it, the clocks, resets and memories, and the sizes that follow from the rates.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Function
   * - Clocks and resets
     - ``clock_reset``
     - all
     - root and bypass muxes, 2:1 and 4:1 dividers, reset synchronizers, phase outputs
   * - Deinterleaver
     - ``deinterleaver``
     - core
     - frames the sample beats, writes and reads the delay lines, hands one frame per quarter cycle to the lanes
   * - Delay lines
     - 4 x ``sram_2p_512x32``
     - core
     - SRAM ``k`` holds spots ``k``, ``k + 4``, ``k + 8`` and ``k + 12`` where present, 256 samples each
   * - Geometry unit
     - ``geometry_unit``
     - quarter
     - sine and cosine of the scan angle, head position less the window origin, tag and clear flags of each slot
   * - Spot lanes
     - ``SPOTS`` x ``spot_lane``
     - quarter, products on core
     - dark, gain, baseline, rotation of the spot offset, cell, combining. One multiplier a lane serves the four products of a quarter cycle, one in each core cycle (section Lane schedule)
   * - Rotation fix-up
     - ``rotation_fixup``
     - core
     - the one rotation product that a register write at the half edge inside a quarter cycle makes stale, for the lane whose offset was written
   * - Serializer
     - ``lane_serializer``
     - core
     - sends the lane operations of a quarter cycle (up to 16) as four streams over four core cycles
   * - Crossbar
     - ``bank_crossbar``
     - core
     - routes each stream to one of eight bank queues of 16 entries
   * - Merge engines
     - 8 x ``merge_engine``
     - core
     - read-modify-write of a cell per core cycle, with forwarding
   * - Swath banks
     - 8 x ``sram_2p_512x32``
     - core
     - two buffers of 256 cells, one cell a word
   * - Readout
     - ``line_readout``
     - core
     - window control, reads and clears the closed buffer, sends 4 cells per beat
   * - Registers
     - ``axi_regs``
     - half
     - AXI4-Lite slave, configuration, status and counter reads, ``REVISION``
   * - Revision field
     - 8 x ``revision_tie``
     - none
     - one tie-high and one tie-low cell per bit of ``REVISION.METAL``, the bit wired to one of them

Rates
-----

A frame takes ``ceil(SPOTS / 4)`` beats of the sample port, and the lanes take one frame every quarter cycle (four core cycles), so at full rate the block absorbs one sample per spot per quarter cycle, 16 samples at ``SPOTS`` = 16. Each delay-line SRAM is written once and read once per core cycle, a halfword each. The lanes emit at most one operation each per quarter cycle, which the serializer spreads to four per core cycle. Each bank serves one operation per core cycle, so the mean bank load is at most 0.5 and the rest is left for readout. Combining in the lanes lowers the load further whenever spots dwell in a cell (at a motion of 0.25 cell per frame a spot stays about four frames in a cell).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Mode
   * - ``core_clk``
     - port, southwest corner
     - 8.0 ns
     - ``func``
   * - ``half_clk``
     - divide by 2 of the root
     - 16.0 ns
     - ``func``
   * - ``quarter_clk``
     - divide by 4 of the root
     - 32.0 ns
     - ``func``
   * - ``scan_clk``
     - port, test pin
     - 40.0 ns
     - ``shift``

The root mux selects ``scan_clk`` when ``test_mode`` is high, else ``core_clk``. Two divider registers on the root clock, ``half_q`` and ``quarter_q``, step through (0, 0), (1, 1), (0, 1), (1, 0) and back to (0, 0), so both rise together every fourth core edge and ``half_q`` also rises halfway. Each divided clock passes a bypass mux that selects the root in test mode. The bypass leg carries a delay cell matched to the divider register's clock-to-output, so that in shift mode the divided trees arrive with the core tree as they do in functional mode. The generated clocks are defined on the bypass mux outputs.

The phase outputs are core registers loaded with the divider's next state, so ``half_phase`` is high exactly in the core cycles that end on a half edge. No data logic reads a clock net. Logic on the core clock that needs the phase uses a copy of the divider state.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``core_clk``, ``half_clk``, ``quarter_clk``
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` on every register

Every register is a scan flop (``sg13g2_sdfrbp``). Every clock gate is ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, with its test enable on ``scan_en``. In test mode the synchronized resets are held inactive and the SRAM wrappers hold ``A_MEN`` and ``B_MEN`` low, so scan shift never writes a memory. Sixteen scan chains are stitched by placement. A chain stays within one clock tree, so no lockup latch is needed, and never ends on a synchronizer's first stage.

Crossings between clocks
------------------------

The three functional clocks come from one root and their edges coincide, so every crossing is a plain register-to-register path that static timing checks at the tightest edge pair: 8 ns between the core clock and a divided clock, 16 ns between the half and quarter clocks. No path between them is cut, and only paths through a reset's clear are multicycle paths (section Resets).

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Rule
   * - half
     - core, quarter
     - configuration, ``NEXT_ORIGIN``
     - held data, changed only by a register write
   * - half
     - core
     - close command
     - a toggle register. The core detects the change one core cycle later, so no event is lost
   * - core
     - half
     - counters, status
     - read at the half edge that accepts a read. A value that changes at that same edge is the one exception to the rule below: the layout returns the old value and a simulation without delays the new one (interface document, section AXI4-Lite behaviour)
   * - quarter
     - half
     - outside counter
     - read as held data
   * - core
     - quarter
     - frame samples and valid mask, tag, origin, clear flag
     - loaded at least one core cycle before the quarter edge that takes them, and held until that edge
   * - quarter
     - core
     - lane operations
     - held for the whole quarter cycle. The serializer reads lane ``4p + j`` in the ``p``-th core cycle after the quarter edge
   * - quarter
     - core
     - lane sample, cosine, sine and their sum and difference, into the lane's product registers
     - held for the whole quarter cycle. Each product register loads in one fixed core cycle of the quarter cycle (section Lane schedule)
   * - half
     - core
     - spot dark, gain and offsets, offset-write flags, into the product registers and the fix-up
     - held data. Read in the core cycle that the lane schedule gives, which decides which half edge's value is used
   * - core
     - quarter
     - lane product registers into the lane's first wait register and its cell registers
     - loaded at least one core cycle before the quarter edge that takes them (slot 3 reads them), and held until that edge

Resets
------

Each of ``core_rst_n``, ``half_rst_n`` and ``quarter_rst_n`` passes a two-register synchronizer (``sync_cell``) on the root clock, for assertion and release. The synchronized level clears its domain's registers through their asynchronous reset pins. Since assertion is synchronous too, a domain's registers clear just after a core edge, and the clear-to-output paths into running domains are timed like any other path. The timer follows a register's clear arc only when the constraints switch it on, which both modes' constraints do, so the flow's repair and the sign-off see these paths. A path through a clear whose capture the same reset makes irrelevant gets more than one core cycle. Into registers and clock gates that the same reset holds it gets 8 core cycles, half the minimum reset length of 16 (the synchronizer may take one cycle off a reset), which covers a quarter cycle of logic behind the reset net. Where the reset only masks the capture at the first core edge after the clear, it gets 2 core cycles: into the AXI outputs (whose master is in reset with the half domain), the scan outputs in functional mode, the lanes' rotation product registers and the fix-up's registers, whose captures are not used under a half reset, a lane's gained register from the spot offset and gain registers, which reach it only through unselected inputs (the half reset selects the sample itself), and the memories' inputs after a core reset. In test mode the three synchronized resets are held inactive.

The core reset also stops the dividers, but only at the end of a quarter cycle. The dividers step on while their state is not (0, 0), and hold (0, 0) while the synchronized core reset is active. A divided clock therefore never gives a short pulse (review finding R8). After release both divided clocks rise on the second core edge after the synchronized reset is released, which is the fourth core edge after the port rises. The dividers follow the synchronized reset through one more register, so that the phase outputs can announce that first edge from the synchronizer's output alone. The divider registers have no reset of their own. Once the core reset has been active for eight core cycles they have already stopped, and only then a registered clear forces them to (0, 0). That clear changes nothing in silicon but gives simulation a known divider state at power-up.

The minimum length of each reset is 16 core cycles (interface document, section Resets).

Memories
--------

Every macro is ``RM_IHPSG13_2P_512x32_c2_bm_bist`` behind ``sram_2p_512x32``. Port A reads and port B writes. The wrapper ties ``A_DLY`` and ``B_DLY`` to 1, holds the BIST inputs inactive, and keeps ``A_MEN`` and ``B_MEN`` low in test mode. The macro has no protection when one address is read and written in the same cycle, so neither user ever does that.

At the slow corner the macro's clock-to-``A_DOUT`` is 6.62 ns against the 8.0 ns period. After 0.25 ns of uncertainty, 5% derate and the capture register's setup (0.3 ns), about 0.5 ns is left, so ``A_DOUT`` always goes straight into a register. Input hold into the macro is 0.9 to 1.0 ns at the slow corner and 0.3 to 0.4 ns at the fast one. The clock tree gives the macros up to 0.3 ns of early clock within the domain skew, and hold repair adds delay cells on the timed macro inputs with both corners loaded (review finding R6).

Delay lines
~~~~~~~~~~~

Spot ``4g + k`` lives in SRAM ``k``, group ``g``. Its sample of frame ``n`` is halfword ``256 g + (n mod 256)``, so word ``{g, n[7:1]}`` and half ``n[0]`` (upper half for odd ``n``). The write of slot ``g`` uses the byte mask. In the cycle that writes group ``g``, the read port reads group ``(g + 1) mod SLOTS``, so a word is never read in the cycle in which it is written. A delay of zero takes the sample of the current frame directly. A fill counter, cleared by the core reset and saturating at 256, marks a delayed sample valid only when ``n >= d``.

Banks
~~~~~

A cell word is ``{peak[7:0], sum[23:0]}`` at address ``{buffer, wy[4:0], wx[5:3]}`` of bank ``wx[2:0] XOR M wy[2:0]``. The matrix ``M`` is full rank, so that a column of cells (one ``wx``, consecutive ``wy``) also spreads over all eight banks. From release 2.1 the block uses the map ``M274`` of the queue model::

   bank[2] = wx[2] ^ wy[1]
   bank[1] = wx[1] ^ wy[0] ^ wy[1] ^ wy[2]
   bank[0] = wx[0] ^ wy[2]

Releases 1.0 and 2.0 used ``M234``, which lacks the ``wy[2]`` term in ``bank[1]``. ``M234`` was chosen at ``SPOTS`` = 10, where it drops nothing in the model's whole sweep, with or without combining, and of all drop-free maps leaves the most queue entries free in the worst case (6 of 16 used without combining). At ``SPOTS`` = 16 ``M274`` ranks first of the maps in the queue model (queue model document, section Bank map), and under the random encoder jitter that the model sweeps it drops nothing where ``M234`` fills a queue and drops (section Supported scan geometry).

Release 2.1 brought ``M274`` in as a functional ECO on the routed database of release 2.0, and release 3.0 has it in the RTL and a layout of its own. Against release 2.0 only the package function ``bank_of`` changes. The crossbar uses it for the bank of each stream's operation, and the readout for the bank that holds each of a beat's four cells. The four cells of a beat still share ``bank[2]``, so a beat uses one half of the banks. The map decides which operations a full queue drops and in which cycles the readout finds its banks free, so the ports show it (interface document, section Changes from release 2.0).

The model, its sweep, the ranking of the drop-free maps and the results are in the queue model document.

Pipelines
---------

Lanes and geometry
~~~~~~~~~~~~~~~~~~

At a quarter edge the lanes take the frame's samples and valid mask, and the geometry unit takes the encoder word together with the window tag, the origin and the clear flag from the core. The geometry unit turns the angle into sine and cosine (16 CORDIC steps, four a quarter cycle) and forms the head position less the origin. Each lane delays its sample, and works out the intensity meanwhile, until the geometry of the same quarter edge is ready. It then rotates its offset, finds the cell and updates its pending operation. The tag and clear flag travel with each slot of the pipeline, whether or not the slot holds a frame, so a tag change reaches the combining step even without traffic.

Lane schedule
~~~~~~~~~~~~~

A lane forms four products each quarter cycle: the gain product of the sample it takes in, and the three products that rotate its offset by the angle of the sample it places. Each needs a 16 or 17-bit multiplier. The core clock gives four cycles a quarter cycle, so one 17 x 17 signed multiplier a lane, on the core clock, forms all four, one in each core cycle.

Number the core edges of a quarter cycle from its quarter edge: edge 0 is the quarter edge, edges 1, 2 and 3 follow, and edge 4 is the next quarter edge. Slot ``k`` is the core cycle from edge ``k`` to edge ``k + 1``. Half edges fall on edges 0 and 2. Each lane keeps two core registers loaded with the divider's next state, so they equal the divider state and name the slot: (1, 1) slot 0, (0, 1) slot 1, (1, 0) slot 2 and (0, 0) slot 3. While the core reset holds the dividers at (0, 0), the lanes stay in slot 3.

The lane's registers on the quarter clock are those of the earlier design, with the same contents at every quarter edge. The earlier design formed its products between quarter edges from registers, so each product used the spot registers (half clock) as they stand just before the quarter edge that takes its result, that is, after edge 2. The schedule keeps that:

.. list-table::
   :header-rows: 1

   * - Slot
     - Product
     - Result
     - Spot registers used
   * - 0
     - ``u * (sin - cos)``
     - core register ``U`` (32 bits) at edge 1
     - after edge 0
   * - 1
     - ``v * (sin + cos)``
     - core register ``V`` (32 bits) at edge 2
     - after edge 0
   * - 2
     - ``cos * (u + v)``
     - core register ``C`` (33 bits) at edge 3, and ``D = max(r - dark, 0)`` beside it
     - after edge 2
   * - 3
     - ``D * gain``
     - saturated into core register ``G`` (16 bits) at edge 4, and into ``H`` at edge 1 of the next quarter cycle
     - after edge 2

``G`` and ``H`` stand in for the earlier design's first wait register, and the second wait register (quarter clock) takes ``H`` one quarter cycle later, as before. The pair keeps a rule that the whole block follows, except the register file's reads of core counters and ``STATUS``: a register on one clock never takes a value from the other clock that changes at the very edge it samples. A quarter register therefore reads core registers that change only at edges 1 to 3, and core registers read quarter registers only at edges 1 to 3 or, like ``G`` reading the sample, as the value held before the edge. ``G`` takes its value at every edge that ends slot 3, also through a hold.

In slot 3 the lane also forms ``x = head_x * 2^14 + C - V`` and ``y = head_y * 2^14 + C + U`` (40 bits), and loads its cell, window and accept registers at edge 4, as before. ``C - V = u cos - v sin`` and ``C + U = u sin + v cos`` exactly, with the earlier design's widths, so every value is the earlier design's. The sum ``sin + cos`` and the difference ``sin - cos`` are formed once, in the geometry unit, as quarter registers beside ``cos`` and ``sin``, with the same 16-bit width as before.

``U`` and ``V`` use the offsets after edge 0. Two events can change an offset between edge 0 and the quarter edge:

* A register write at edge 2. The slave takes one write at a time, so at most one offset register of one spot changes there. The register file keeps, for each half cycle, a flag for each spot's ``SPOT_OFFSET_U`` and ``SPOT_OFFSET_V`` that took a write at the half edge that began it. In slot 2 the rotation fix-up multiplies the written register's new value by ``sin - cos`` or ``sin + cos`` and loads that product and a one-hot lane select at edge 3. In slot 3 the selected lane uses it in place of ``U`` or ``V``. A write at edge 0 comes before slot 0 and needs nothing, and dark and gain are read in slots 2 and 3, after edge 2.
* A half reset that asserts at edge 1, 2 or 3, or while the core reset holds the dividers. The spot registers then hold their reset values at the quarter edge (offsets 0, dark 0, gain 1.0), for which every rotation product is 0, the position is the head's, and the gained value equals the sample. Two registers in the fix-up record it for all lanes. The seen register is cleared at edge 1 and set at any later edge at which the synchronized half reset was active in the cycle before, so it covers slots 1 and 2 and every cycle of a hold. ``G``, a core register, takes the seen register or the reset level in slot 3. The lane's quarter registers take the seen register or the mark register instead: the mark register is cleared by the half reset itself, like the spot registers, and set at each core edge, so it is low in slot 3 after an assertion at edge 3, and still high at an edge at which the half reset asserts. When the flag is set, the lane takes the head's position and the sample itself as gained value. A half reset lasts at least 16 core cycles, so one that is released inside the quarter cycle was active in slot 0, ``U`` and ``V`` were formed from reset values, and a write at edge 2 after the release is fixed as above.

Resets of the new registers. The slot copies take no reset and follow the divider, whose registered clear gives them a known state in simulation. The product registers, ``D``, ``G``, ``H``, the seen register, and the fix-up's product and lane select take the quarter reset, never the core or the half reset: the core reset stops the quarter clock at the end of slot 3, and the values held then, including a fix-up product and a half reset seen during the hold, are the ones that the first quarter edge after the release takes (review of the lane schedule, finding L1). Only the mark register takes the half reset, as described above.

The products of a quarter cycle are ready by its end, so the lane's latency is unchanged at 7 quarter cycles from the quarter edge that takes a sample to the one that loads its operation, and the drain wait of 44 core cycles stands.

Every path through the multiplier is one core cycle: quarter to core from edge 0 to edge 1, half to core from edge 2 to edge 3, core to core within the lane, and core to quarter from edge 3 to edge 4. Static timing takes exactly those edge pairs by default, so no path is cut and, apart from the paths through a clear that a half reset masks (section Resets), none is a multicycle path. Paths that the schedule never uses, such as from ``gain`` through the multiplier into ``U``, are timed at the same 8 ns. Two assertions in the RTL hold the schedule to the clocks in functional mode: at every quarter edge each lane's slot copy shows slot 3, and at every half edge the fix-up's copy shows slot 1 or 3.

Cell budget. The requirements plan 16 spots in about 105,000 cells. Outside the lanes the block took 43,400 cells at 10 spots and about 47,000 at 16 (run ``synthesis-2b``), and the fix-up adds about 1,300, which leaves about 56,700 cells, or 3,550 a lane, for 16 lanes. The earlier lane took 5,600 to 6,700 cells: inside lane 0 at 10 spots, its three rotation products with the position adders and the window compare took 4,614 cells and the gain product 1,185. A 17 x 17 multiplier with its operand multiplexers took about 1,250 cells at 8 ns in a trial synthesis. With about 150 product and slot registers and about 180 cells for the fix-up's substitution and the half-reset selects (review of the lane schedule, finding L2), a lane was expected near 4,300 cells, over the budget. Synthesis gave 3,440 cells a lane at ``SPOTS`` = 16 and 102,323 cells in all (run ``synthesis-3``): inside lane 0, the multiplier with its operand selects, the product registers and the gain saturation took 1,824 cells and the position adders with the window compare 701, where the earlier lane's three rotation products with their adders had taken 4,614. Sixteen lanes fit the plan.

Serializer, crossbar and queues
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The serializer registers the lanes' operations at the core edge after each quarter edge and sends four per core cycle. The crossbar writes each stream's operation into the queue of its bank. A queue holds 16 operations and takes up to four in a cycle, in stream order. An operation that does not fit is dropped and counted. Each queue counts its entries of each tag, for the drain check below.

Merge engine
~~~~~~~~~~~~

Each engine runs one operation per core cycle through four stages. A readout operation enters in a cycle that leaves its queue empty.

.. list-table::
   :header-rows: 1

   * - Stage
     - Action
   * - Issue
     - queue head (or readout) drives port A address, and its address is compared with the two operations ahead
   * - Read
     - SRAM access, ``A_DOUT`` captured in a register beside the macro
   * - Merge
     - operand is the newest older result for the same word, else the read data. Peak and sum update, readout writes zero
   * - Write
     - port B writes the result

The write of operation ``n`` lands at the edge where operation ``n + 3`` reads, so the Merge stage forwards from the three newest results. The compares are registered one stage early, and the loop that closes in one core cycle is the forwarding select, the 24-bit saturating add and the peak compare. Queue head to bank write is four core cycles, inside the budget of six.

Window control
~~~~~~~~~~~~~~

A close command switches the tag and origin at a quarter edge (interface document, section Windows). The closed buffer drains before readout starts. The drain is complete when at least 44 core cycles (``DRAIN_CYCLES``) have passed since the switch, which covers the lane pipeline (7 quarter cycles), the combining step and the serializer with a margin of 10 cycles, and no queue entry or merge stage holds an operation of the closed buffer's tag. The fixed wait does not depend on the quarter domain, so a quarter reset cannot block readout (second review, case 5). Readout then issues a read-and-clear operation for each cell, four banks per beat, and sends beats in order.

After a core reset the engines write zero to every word (512 cycles). The clear flag sent with every slot makes the lanes discard their pending operations and suppresses the operations of frames handed over meanwhile. The deinterleaver counts those frames' valid samples.

Supported scan geometry
-----------------------

With combining in the lanes, the bank queues of the map ``M274`` drop no operation for spot pitch 1.0 to 1.5 cells, any motion from 0 to 1 cell per frame and every scan angle, with a largest queue occupancy of 8 of the 16 entries at ``SPOTS`` = 16 (queue model document, section Bank map). Combining carries the slow end, where spots dwell in one cell for many frames.

The same geometry is supported under encoder jitter as the queue model sweeps it: a displacement of the head, common to all spots, drawn afresh in every frame and uniform in ``[-A, +A]`` cells on each axis. Jitter moves every spot back and forth, so a spot near a cell edge alternates between two cells and sends an operation in every frame, which combining cannot merge. The jitter run ``python3 model/queue_model.py --jitter-only --spots 16 --maps M234 M274 --jitter 0.25 0.35 0.5 --seeds 1 2 3 4 5 --motions 0 0.05 0.1 0.25 --angle-step 0.1 --processes 6`` covers the whole turn in 0.1 degree steps at the seven pitches, with five seeds and the motions 0, 0.05, 0.1 and 0.25 cell per frame, which makes 504,000 cases for each map and amplitude (queue model document, section Encoder jitter). Over all four motions it gives:

.. list-table::
   :header-rows: 1

   * - Amplitude ``A`` (cells)
     - ``M274`` largest occupancy
     - ``M274`` drops
     - ``M234`` largest occupancy
     - ``M234`` drops (cases)
   * - 0.25
     - 11
     - 0
     - 16
     - 0
   * - 0.35
     - 13
     - 0
     - 16
     - 11 (4)
   * - 0.5
     - 15
     - 0
     - 16
     - 25 (7)

``M234``, the map of releases 1.0 and 2.0, fills a queue at every amplitude and drops from 0.35 cell. That is the reason for the change of map in release 2.1. Jitter also lengthens the readout, since the banks are busy in more cycles, so closes can be held at 0.1 cell per frame or less. At 0.5 cell the same run counts 1,188 held closes of ``M274`` at rest, where the model closes a window every 1,024 core cycles, and 93 at 0.1 cell per frame, in 126,000 cases each.

The claim covers this random jitter only. A jitter that alternates between two head positions in every frame is outside what the block supports. If the two positions are placed so that many spots cross one cell edge together, each of those spots sends an operation in every frame, always to one of the same two cells, and a bank that gets more than four of them a frame overflows. Either map can be made to drop in this way. As an example, take ``SPOTS`` = 16 at pitch 1.5 with the head at rest, ``SPOT_OFFSET_U`` = -2867 + 384 ``s`` for spot ``s``, ``SPOT_OFFSET_V`` = -62 for every spot, the origin (203, -220), and encoder words that alternate at every quarter edge between angle 0xE238B4F3 with radius 76800 and angle 0xE2372F77 with radius 76816. The head moves by 0.08 cell, and by the arithmetic of the interface document (section Position and cell) every spot changes row in every frame. ``M274`` puts five spots into bank 7 in each of the two positions, so bank 7 gets five operations a frame (10 per 8 core cycles) where its merge engine serves four. Its queue fills, and from then on it drops about one operation a frame. The bench's ``overload`` run drives this case through the encoder inputs for 250 frames and counts 237 drops in ``QUEUE_DROPS``, as its own model of the queues predicts, and release 2.0's RTL drops none in the same run (the ECO's bench). ``M234`` gives no bank more than seven operations in two frames and drops nothing. The drops are counted in ``QUEUE_DROPS``.

The model's runs without combining, in which every sample is an operation, are only an upper bound on the load with combining switched off, and do not model noise. ``M274`` drops nothing there either and uses up to 13 entries, where ``M234`` drops 14 operations in 7 of the 100,800 swept cases, all at 0.25 cell per frame (queue model document, section Bank map).

Outside the supported geometry either map can drop, also without jitter. A merge engine serves one operation per core cycle and a frame takes four core cycles, so a bank that gets more than four operations in every frame fills its 16 entries within a few frames and from then on drops the excess. Two constructed cases show it, again by the arithmetic of the interface document:

* All 16 spots at zero offset, the scan angle 0 and the radius alternating by 8 cells (2,048) in every frame. The spots share one cell, which moves between two cells of one row 8 cells apart, and those lie in the same bank under any map of this form. That bank gets 16 operations a frame and drops 12 of them, about 12,000 in 1,000 frames with either map.
* Eight spots at one offset, with the others outside the window, whose cell alternates between (8, 0) and (11, 4) in every frame. ``M274`` puts both cells into bank 0, which gets 8 operations a frame and drops 4, about 4,000 in 1,000 frames. ``M234`` puts (11, 4) into bank 2, so banks 0 and 2 each get 8 operations in every second frame, no more than they serve, and nothing is dropped. The bench's ``overload`` run drives this case for 250 frames and counts 988 drops with ``M274`` and none with release 2.0's RTL.

Every such drop is counted in ``QUEUE_DROPS``.

Windows limit the sweep rate with either map, because the limit comes from the port. A buffer needs at least 512 core cycles to leave through the 128-bit port, and the shortest window period is 568 core cycles (142 quarter cycles, interface document, section Readout), while the head crosses a window in ``4d / m`` core cycles, where ``d`` is its travel across the window and ``m`` the motion per frame. The fastest sweep that the block can follow is therefore about ``d / 142`` cells per frame. No bank map or queue depth changes this, since the port carries only 16 cells per quarter cycle. The following figures come from the model's full run, which checks ``M274`` (``python3 model/queue_model.py --spots 16 --processes 4``, queue model document, section Window period and sweep rate). In that run ``d`` is 21.35 to 63.7 cells at ``SPOTS`` = 16, by angle and pitch, so the limit lies between 0.150 and 0.449 cell per frame, and no close is held at 0.1 cell per frame or less at any angle and pitch. At those motions the longest readout is 547 core cycles (queue model document, section Results). Above the limit a close is held until the readout ends, and the samples that fall outside the open window meanwhile are counted in ``OUTSIDE_SAMPLES`` and lost, 5.1% of all samples at 0.25 cell per frame and 66.7% at 1.0. The earlier run with ``M234`` gave the same limit and 66.6% at 1.0.

Revision and metal fixes
------------------------

Release 3.0 is the first base layout made for metal-only fixes. It holds spare cells, and a read-only register ``REVISION`` (interface document, section Revision) whose ``METAL`` field software can read after such a fix.

``REVISION`` reads ``MAJOR`` = 3 and ``MINOR`` = 2 (release 3.2) from the RTL's constants, and ``METAL`` from eight ``revision_tie`` modules. Each holds a tie-high cell and a tie-low cell and wires its bit to the cell that gives the built value, 0 in every bit as released. Synthesis keeps both cells of every pair, the unloaded one too, and the layout places each pair side by side next to the register file's read path and fixes them. A metal-only fix moves a bit to the other cell of its pair by rewiring the signal layers (Metal1 to Metal5) and their vias, so ``METAL`` changes with the fix. Values of ``METAL`` with bit 7 set are reserved for rehearsals, which are never released.

Spare cells sit in groups over the standard-cell area, so that a fix can take a gate within a short wire of the logic it mends. The bank map ECO of release 2.1 needed XOR and XNOR gates; a group also holds the gates that other one-gate fixes take:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Inputs
   * - ``sg13g2_inv_1``
     - 2
     - 1 each
   * - ``sg13g2_nand2_1``
     - 1
     - 2
   * - ``sg13g2_nor2_1``
     - 1
     - 2
   * - ``sg13g2_xor2_1``
     - 1
     - 2
   * - ``sg13g2_xnor2_1``
     - 1
     - 2
   * - ``sg13g2_mux2_1``
     - 1
     - 3
   * - ``sg13g2_a21oi_1`` (AND-OR-invert)
     - 1
     - 3
   * - ``sg13g2_o21ai_1`` (OR-AND-invert)
     - 1
     - 3
   * - ``sg13g2_tielo``
     - 3
     - none

Every spare input is tied low and every spare output is left open, so a fix only reconnects pins and needs no new cell. The kit's fanout limit of 8, which the sign-off applies to every net, allows 8 inputs on one tie cell, so the 19 inputs of a group take three tie-low cells (8, 8 and 3 inputs) rather than one. The layout keeps these tie nets out of repair, which would otherwise give each input a tie cell of its own. A group holds 12 cells of 112.5 um2, 21.8 um2 of it in the tie cells. The group has no register, because a spare register would need a clock leaf, a reset tie, a place in or out of the scan chains and a name in the equivalence check. A fix that needs a new state element therefore needs a new base. Spare cells stay out of the scan chains, since they hold no state.

The groups are spread over the unit regions in proportion to each region's logic, with at least one in each region. Their count is set so that the layout stays inside the utilization band of 62 +- 2% (floorplan document, section Spare cells), and their names, kinds and places are in the spare list of the hand-off views.

A fix was rehearsed on release 3.2's layout (run ``metal-1``), and the figures below come from it. The slew limit does not bound a spare's reach: a ``_1`` spare can drive about 860 um (``sg13g2_o21ai_1``) to 2,100 um (``sg13g2_mux2_1``) of detour within it, and 99.9% of the gates of a spare's kind lie within that reach of their nearest spare of the same kind. Slack bounds it. The median gate lies 111 um from its nearest spare of the same kind, and the estimate puts 4.4% of the gates within a cost of 0.1 ns, 24.6% within 0.25 ns and 59.8% within 0.5 ns. Four gates were rebuilt from spares at 25 to 230 um, and their paths lost 0.179 to 0.876 ns of setup slack. A gate's weak input drivers count as much as the distance: at 38.8 um a lane gate cost 0.347 ns, because the ``sg13g2_o21ai_1`` that drives one of its inputs slowed by 0.168 ns under the added wire. A fix is made by ``make metal-layout``'s stage and checked by a sign-off configuration of its own, as the rehearsal's were (integration notes, section Spare cells and revision). Where a held wire covers the only way into a pin that a fix must reach, that wire has to be routed again too (two of five changes in the rehearsal). A fix that needs a register cannot be made this way, since the groups hold none, and one that needs more gates of one kind than a group holds was not tried.

Floorplan
---------

The floorplan, macro orientations and channel widths are derived in the floorplan document.
