Nzara-DIL interface
===================

Nzara-DIL takes the interleaved samples of up to sixteen laser spots, delays each spot so that all spots line up, corrects every sample, places it in a cell of a 64 x 32 cell window of the wafer map and keeps a peak and a sum per cell. Closed windows leave as lines on a 128-bit stream. This document gives what is seen at the ports and registers, in enough detail to build a checking model from it. The internal structure is in the specification.

``SPOTS`` is the block's only parameter (8 to 16 accepted, 16 in this implementation; the earlier release 1.0 had 10). A frame is the set of one sample per spot. It takes ``SLOTS = ceil(SPOTS/4)`` beats of the sample port.

Ports
-----

Every budgeted port has a register next to its pin. Outputs are driven straight from registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - southwest
     - core clock, 125 MHz
   * - ``scan_clk``
     - in
     - 1
     -
     - southwest
     - scan shift clock, 25 MHz, used only when ``test_mode`` is high
   * - ``core_rst_n``
     - in
     - 1
     - async
     - west
     - core domain reset, active low
   * - ``half_rst_n``
     - in
     - 1
     - async
     - west
     - half domain reset (registers), active low
   * - ``quarter_rst_n``
     - in
     - 1
     - async
     - west
     - quarter domain reset (lanes, geometry), active low
   * - ``smp_data``
     - in
     - 64
     - core
     - west
     - four 16-bit samples, lane ``k`` in bits ``16k+15:16k``
   * - ``smp_slot0``
     - in
     - 1
     - core
     - west
     - marks slot 0 of a frame
   * - ``smp_valid``
     - in
     - 1
     - core
     - west
     - beat valid
   * - ``enc_angle``
     - in
     - 32
     - quarter
     - south
     - scan angle, a full turn is 2\ :sup:`32`
   * - ``enc_radius``
     - in
     - 24
     - quarter
     - south
     - head radius in cells, unsigned, 8 fraction bits
   * - ``enc_valid``
     - in
     - 1
     - quarter
     - south
     - encoder word valid
   * - ``quarter_phase``
     - out
     - 1
     - core
     - south
     - high in each core cycle that ends on a ``quarter_clk`` rising edge
   * - ``half_phase``
     - out
     - 1
     - core
     - north
     - high in each core cycle that ends on a ``half_clk`` rising edge
   * - ``axi_*``
     - both
     -
     - half
     - north
     - AXI4-Lite slave, 12-bit address, 32-bit data (no ``axi_awprot`` or ``axi_arprot``)
   * - ``swath_data``
     - out
     - 128
     - core
     - east
     - four cells per beat
   * - ``swath_valid``
     - out
     - 1
     - core
     - east
     - beat valid
   * - ``swath_ready``
     - in
     - 1
     - core
     - east
     - sink ready
   * - ``swath_last``
     - out
     - 1
     - core
     - east
     - last beat of a line
   * - ``swath_window_end``
     - out
     - 1
     - core
     - east
     - last beat of a window
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - 0 in functional use
   * - ``scan_en``
     - in
     - 1
     - scan
     - south
     - scan shift enable, 0 in functional use
   * - ``scan_in``
     - in
     - 16
     - scan
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan
     - south
     - scan chain outputs

The AXI ports are ``axi_awaddr[11:0]``, ``axi_awvalid``, ``axi_awready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_wvalid``, ``axi_wready``, ``axi_bresp[1:0]``, ``axi_bvalid``, ``axi_bready``, ``axi_araddr[11:0]``, ``axi_arvalid``, ``axi_arready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``, ``axi_rvalid`` and ``axi_rready``.

Clocks and phase outputs
------------------------

``half_clk`` and ``quarter_clk`` are divided from ``core_clk`` on the block and are not ports. Their rising edges coincide with ``core_clk`` rising edges. Logic outside that works on the AXI or encoder ports follows them through ``half_phase`` and ``quarter_phase``. A port on a divided clock is sampled, and changes, only at the ``core_clk`` edge that ends a core cycle in which the matching phase output was high, except that the AXI outputs go low at the core edge at which a half reset takes effect (section Resets). We call such an edge a half edge or a quarter edge. Every quarter edge is also a half edge.

While the core domain is in reset both divided clocks are stopped low and both phase outputs are low. The dividers stop only at the end of a quarter cycle, so a divided clock never gives a short pulse. The phase outputs announce every divided edge that still comes after ``core_rst_n`` falls, and are low from the core edge at which the dividers stop.

After ``core_rst_n`` rises, the first half edge and the first quarter edge are both the fourth ``core_clk`` rising edge after the rise (counting the first edge that sees ``core_rst_n`` high, with its setup time met, as the first). From then on half edges come every second core edge and quarter edges every fourth.

Resets
------

Each reset port is sampled by a two-register synchronizer on the core clock, for assertion as well as release. A domain therefore enters and leaves reset at core clock edges, and every path from a reset register into a running domain is timed. The minimum length of every reset is 16 ``core_clk`` cycles (128 ns). That covers the synchronizer and the dividers' run register (3 cycles), the wait for the end of a quarter cycle before the dividers stop (up to 4 cycles), and the divider settling described in the specification (8 cycles), with margin.

A domain leaves reset at the second ``core_clk`` edge after its reset port rises. A sample beat can be taken at the next core edge. The AXI ready outputs rise at the first half edge after the half domain leaves reset, so the first AXI transfer is accepted at the half edge after that, and an encoder word is taken at the first quarter edge after the quarter domain leaves reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - What the other domains see
   * - ``core_rst_n``
     - the sample port, deinterleaver, serializer, crossbar queues, merge engines, readout, window control, core counters, and the dividers (stopped at the end of a quarter cycle)
     - ``half_clk`` and ``quarter_clk`` stop low, so the register file and the lanes hold their state. AXI transfers in progress wait and complete after the reset. Lanes keep pending values, which are then discarded during the clear (see Clear after core reset)
   * - ``half_rst_n``
     - the register file: every configuration register returns to its reset value and AXI outputs go low
     - the core domain and the lanes use the reset values of the configuration from the next cycle on
   * - ``quarter_rst_n``
     - the lanes, geometry unit and the outside counter
     - frames handed to the lanes during the reset are lost, and so are the lanes' pending values. Those frames are counted in ``FRAMES``, during the clear also in ``CLEAR_DROPS``, and in no other counter. The core domain goes on, and a window closed during or after the reset still drains

No port accepts a transfer while the logic behind it is in reset. ``half_rst_n`` is the reset of the AXI4-Lite interface, and the master must be held in reset with it. The AXI outputs go low at the core edge at which the half domain enters reset, which can fall between half edges, and a transfer in progress is abandoned. The AXI ready and valid outputs stay low during a half reset. Sample beats are ignored during a core reset, encoder words during a quarter reset, and ``swath_valid`` is low during a core reset. A frame due at the quarter edge at which the core domain enters reset is still handed to the lanes. In test mode (``test_mode`` high) every reset is held inactive inside the block.

Samples
-------

A beat is taken at a ``core_clk`` edge where ``smp_valid`` is high. A beat with ``smp_slot0`` high is slot 0 of a new frame, and the next ``SLOTS - 1`` beats are slots 1 to ``SLOTS - 1``. Slot ``s``, lane ``k`` carries spot ``4s + k``. Lanes of spots at or above ``SPOTS`` are ignored. Beats may be separated by cycles with ``smp_valid`` low. A frame ends with its last slot. A beat with ``smp_slot0`` low that is not expected (no frame in progress) is ignored and counted in ``FRAME_ERRORS``, and a slot 0 beat that arrives before the previous frame is complete aborts that frame, which is counted in ``FRAME_ERRORS`` and not used.

The block takes at most one frame per quarter cycle. A complete frame is handed to the lanes at the first quarter edge that comes at least three core edges after the edge that took its last beat. A frame is lost, and counted in ``FRAME_ERRORS``, when a newer frame is due at the same quarter edge, and the newer frame is handed over instead. So a front end that sends one frame every four core cycles (``SLOTS = 4``) never loses one, whatever the alignment of slot 0 to ``quarter_phase``.

Delay lines
~~~~~~~~~~~

Frames are numbered ``n = 0, 1, 2, ...`` in the order they complete, from the end of a core reset. Spot ``s`` has a delay ``d_s`` (register ``SPOT_DELAY``, 0 to 255 frames). The sample that the lanes receive for spot ``s`` in frame ``n`` is the sample of spot ``s`` from frame ``n - d_s``. It is valid only if ``n >= d_s``. An invalid sample makes no operation of its own and is not counted, and the baseline holds. Like any sample that does not join the pending operation, it sends that operation on.

Encoder and geometry
--------------------

An encoder word is taken at a quarter edge where ``enc_valid`` is high. The word in use is the last one taken, or zero after a quarter reset. A frame handed to the lanes at quarter edge ``q`` is placed with the encoder word in use at ``q`` (including a word taken at ``q`` itself).

Arithmetic
----------

All arithmetic below is exact integer arithmetic. ``>>>`` is an arithmetic (flooring) right shift of a signed value. Widths are wide enough that nothing overflows unless saturation is stated.

Sine and cosine
~~~~~~~~~~~~~~~

From the angle ``a = enc_angle``, the quadrant is ``Q = a[31:30]`` and ``z0 = a[29:12]`` (18 bits, a quarter turn is 2\ :sup:`18`). Start with ``x0 = 39797``, ``y0 = 0``, ``z = z0`` (signed). For ``i = 0`` to ``15``, with ``d = +1`` when ``z >= 0`` and ``-1`` otherwise::

   x' = x - d * (y >>> i)
   y' = y + d * (x >>> i)
   z' = z - d * ATAN[i]

where ``ATAN = {131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81, 41, 20, 10, 5}``. The quarter-turn results are ``c0 = x16 >>> 2`` and ``s0 = y16 >>> 2``. The quadrant turns them:

.. list-table::
   :header-rows: 1

   * - ``Q``
     - ``cos``
     - ``sin``
   * - 0
     - ``c0``
     - ``s0``
   * - 1
     - ``-s0``
     - ``c0``
   * - 2
     - ``-c0``
     - ``-s0``
   * - 3
     - ``s0``
     - ``-c0``

``cos`` and ``sin`` are signed 16-bit values with 14 fraction bits.

Position and cell
~~~~~~~~~~~~~~~~~

``R = enc_radius`` (unsigned, 8 fraction bits). Spot ``s`` has the head-frame offset ``u_s``, ``v_s`` (registers ``SPOT_OFFSET_U`` and ``SPOT_OFFSET_V``, signed 16-bit, 8 fraction bits). The window origin ``(ox, oy)`` is signed 16-bit, in whole cells. Then::

   hx = (R * cos) >>> 14
   hy = (R * sin) >>> 14
   x  = hx + ((u_s * cos - v_s * sin) >>> 14) - ox * 256
   y  = hy + ((u_s * sin + v_s * cos) >>> 14) - oy * 256
   wx = x >>> 8
   wy = y >>> 8

The sample is inside the window when ``0 <= wx <= 63`` and ``0 <= wy <= 31``.

Intensity
~~~~~~~~~

For a valid sample ``r`` of spot ``s``, with ``dark_s``, ``gain_s`` (unsigned, 12 fraction bits), the spot's baseline ``b_s`` (unsigned 24-bit, 8 fraction bits, zero after a quarter reset) and ``k = BASELINE_SHIFT``::

   dc = max(r - dark_s, 0)
   g  = min((dc * gain_s) >> 12, 65535)
   i  = max(g - (b_s >> 8), 0)
   b_s <= b_s + ((g * 256 - b_s) >>> k)

The baseline is updated after ``i`` is taken, for every valid sample, inside the window or not. The sample's operation has ``peak = i >> 8`` (8 bits) and ``sum = i`` (24 bits).

Combining
~~~~~~~~~

Each spot keeps one pending operation (tag, ``wx``, ``wy``, ``peak``, ``sum``), so that a spot that stays in one cell sends one operation instead of many. At each quarter edge at which a frame's samples reach this step, a valid in-window sample of the spot whose tag and cell equal the pending one is added to it (``peak`` the larger of the two, ``sum`` added with saturation at 2\ :sup:`24` - 1). Otherwise the pending operation is sent on and the sample, if valid and in the window, becomes pending. A valid sample outside the window sends the pending operation on. When the tag changes (the window is closed), a pending operation of the old tag is sent on even if no frame arrives. Spots send operations in any order. Because peak and sum are commutative, the map does not depend on that order.

Cells and banks
---------------

A cell word is 32 bits: ``peak`` in bits 31:24 and ``sum`` in bits 23:0. An operation updates its cell with ``peak = max(peak, op.peak)`` and ``sum = min(sum + op.sum, 2^24 - 1)``. A cell can be hit on consecutive core cycles, and every hit is counted.

Each of the eight swath banks holds 256 cells of each of the two buffers. The bank of cell ``(wx, wy)`` is ``wx[2:0]`` XOR a fixed 3 x 3 bit matrix times ``wy[2:0]``. From release 2.1 this is the map ``M274``, and releases 1.0 and 2.0 used ``M234`` (specification, section Banks). Four cells with consecutive ``wx`` from a multiple of four lie in four different banks. An operation that finds its bank's queue full is dropped and counted in ``QUEUE_DROPS``. With the supported scan geometry no operation is dropped, also under encoder jitter of the kind that the queue model sweeps: a head displacement common to all spots, drawn afresh in every frame and uniform up to 0.5 cell on each axis, at motions up to 0.25 cell per frame (queue model document, section Encoder jitter). A jitter that alternates between two head positions in every frame is outside what the block supports. Placed so that many spots cross one cell edge together, it can make either map drop, and so can constructed overloads of a bank. The specification gives cases of both in which ``M274`` drops (section Supported scan geometry).

Windows
-------

One buffer, called the open buffer, takes the samples. After a core reset buffer 0 is open, with origin (0, 0), and every cell of both buffers is zero. The other buffer is idle or being read out.

Close command
~~~~~~~~~~~~~

Writing 1 to ``COMMAND.CLOSE`` closes the open window. Let ``w`` be the half edge at which that write takes effect (the edge at which ``axi_bvalid`` rises). At core edge ``w + 1`` the command captures ``NEXT_ORIGIN_X`` and ``NEXT_ORIGIN_Y``. If no readout is in progress and none is waiting, the switch happens at the first quarter edge ``q`` at least three core edges after ``w``. Every frame handed to the lanes at ``q`` or later carries the other buffer's tag and the captured origin, and every earlier frame carries the old ones. ``STATUS.BUFFER`` changes and ``STATUS.DRAINING`` rises at the core edge before ``q``. A close that takes effect before the core domain leaves reset is lost. The closed buffer is read out once every operation of its tag has been merged.

A close is held pending when it takes effect while the other buffer waits to be read (``STATUS.DRAINING`` high) or is being read out (``STATUS.READOUT`` high), while another close is pending (``STATUS.CLOSE_PENDING`` high), or between an earlier close and its switch. That last wait lasts from ``w`` until one core edge before the switch, at most five core cycles, and ``STATUS`` does not show it: a read of ``STATUS`` accepted at ``w + 2`` or ``w + 4`` can show the old ``BUFFER`` with ``READOUT``, ``CLOSE_PENDING`` and ``DRAINING`` low. ``CLOSES_HELD`` counts every held close, and ``STATUS.CLOSE_PENDING`` stays high until the readout of the closed buffer ends. The open window keeps accumulating. A second close while one is pending is counted too and replaces the pending one's captured origin. A close that takes effect after that readout has ended but before the held close's switch is held in turn, and waits for the next readout to end. The pending switch happens at the first quarter edge at least three core edges after the readout's last beat is accepted at the swath port.

Let ``E`` be the core edge that accepts the readout's last beat. The readout ends at ``E + 1``, where ``STATUS.READOUT`` falls, and the block decides on a close at ``w + 1``. A close near the end of a readout, with no other close pending, therefore comes out as follows (``E`` is a half edge only in the second row):

.. list-table::
   :header-rows: 1

   * - Close
     - Held and counted in ``CLOSES_HELD``
     - ``STATUS.CLOSE_PENDING``
   * - ``w = E - 1``
     - yes
     - high for the one core cycle from ``E`` to ``E + 1``, so only a read accepted at ``w + 2`` shows it
   * - ``w = E``
     - yes
     - stays low, since the readout ends at the edge that holds the close
   * - ``w = E + 1``
     - no
     - stays low

In all three cases the switch falls on the first quarter edge at least three core edges after ``w``, as for a close that is not held. In a simulation without delays, the read at ``w + 2`` in the first row comes at the edge where ``CLOSE_PENDING`` falls and shows it low, and in the third row a read of ``STATUS`` accepted at ``w`` shows ``READOUT`` already low (section AXI4-Lite behaviour).

Readout
~~~~~~~

A closed buffer leaves as 32 lines (``wy = 0`` first) of 16 beats (beat ``b`` carries ``wx = 4b`` to ``4b + 3``, cell ``wx = 4b + j`` in ``swath_data[32j+31:32j]``). ``swath_last`` is high on beat 15 of every line, and ``swath_window_end`` on beat 15 of line 31. A beat is transferred at a core edge where ``swath_valid`` and ``swath_ready`` are both high. ``swath_valid`` stays high, with the beat unchanged, until it is transferred. Every cell is cleared as it is read. ``DRAINING`` falls and ``READOUT`` rises at the same core edge, ``q + 45`` at the earliest, and ``swath_valid`` rises 5 core edges later at the earliest, so with no stall the first beat is valid 50 core cycles after the switch. A buffer takes at least 512 core cycles to leave, so with no stall the last beat is taken 562 core cycles after the switch. The next close then switches at the first quarter edge at least three core edges later, so the shortest window period is 568 core cycles (142 quarter cycles), and at full rate the port carries at most 16 cells per quarter cycle.

Clear after core reset
~~~~~~~~~~~~~~~~~~~~~~

After a core reset the block writes zero to both buffers of every bank, which takes 512 core cycles, with ``STATUS.CLEARING`` high. Frames handed to the lanes meanwhile are not merged, although the lanes still update their baselines with them. Their valid samples are counted in ``CLEAR_DROPS`` and not in ``OUTSIDE_SAMPLES``. The lanes discard their pending operations, and the operations of frames handed to the lanes before the reset are discarded and not counted. Samples of those frames that fall outside the window are counted in ``OUTSIDE_SAMPLES`` as without the reset, since the quarter domain keeps running. ``STATUS.CLEARING`` falls at the 513th core edge after the core domain leaves reset, and frames handed to the lanes from the next quarter edge on are merged. Readout never starts while the clear runs.

Registers
---------

The register file sits on the half clock behind the AXI4-Lite port. Addresses are byte addresses of 32-bit words, and address bits 1:0 are ignored. Unused bits read 0. Writes honour ``axi_wstrb`` byte by byte. An address that holds no register reads 0 and ignores writes. Every response is OKAY. Registers of spots at or above ``SPOTS`` read 0 and ignore writes. Counters are 32 bits, saturate at 2\ :sup:`32` - 1, clear only with the reset of the domain that counts, and read as held data. ``FRAMES``, ``FRAME_ERRORS``, ``CLEAR_DROPS``, ``CLOSES_HELD`` and ``WINDOWS_DONE`` take in an event within 8 core cycles. ``OUTSIDE_SAMPLES`` takes in a sample within 12 quarter cycles of the quarter edge that hands over its frame. ``QUEUE_DROPS`` takes in a drop within 18 quarter cycles of the handover of the frame that sends the operation on.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4E5A4431
     - block identifier
   * - 0x004
     - ``CONFIG``
     - RW
     - 0x00000004
     - ``BASELINE_SHIFT`` in bits 3:0
   * - 0x008
     - ``STATUS``
     - RO
     - 0x00000001 after a core reset
     - bit 0 ``CLEARING``, bit 1 ``READOUT``, bit 2 ``CLOSE_PENDING``, bit 3 ``BUFFER`` (the open buffer), bit 4 ``DRAINING`` (closed, waiting for its operations)
   * - 0x00C
     - ``COMMAND``
     - WO
     - 0
     - bit 0 ``CLOSE``. Reads 0
   * - 0x010
     - ``NEXT_ORIGIN_X``
     - RW
     - 0
     - bits 15:0, signed whole cells
   * - 0x014
     - ``NEXT_ORIGIN_Y``
     - RW
     - 0
     - bits 15:0, signed whole cells
   * - 0x020
     - ``QUEUE_DROPS``
     - RO
     - 0
     - operations dropped at a full queue (core)
   * - 0x024
     - ``CLEAR_DROPS``
     - RO
     - 0
     - valid samples of frames handed over during the clear (core)
   * - 0x028
     - ``OUTSIDE_SAMPLES``
     - RO
     - 0
     - valid samples outside the window (quarter)
   * - 0x02C
     - ``CLOSES_HELD``
     - RO
     - 0
     - close commands held pending (core)
   * - 0x030
     - ``WINDOWS_DONE``
     - RO
     - 0
     - windows whose last beat has left (core)
   * - 0x034
     - ``FRAMES``
     - RO
     - 0
     - frames handed to the lanes (core)
   * - 0x038
     - ``FRAME_ERRORS``
     - RO
     - 0
     - unexpected beats, aborted and overtaken frames (core)
   * - 0x03C
     - ``REVISION``
     - RO
     - 0x03030000
     - ``METAL`` in bits 7:0, ``MINOR`` in bits 23:16, ``MAJOR`` in bits 31:24 (section Revision)
   * - 0x100 + 0x20 s
     - ``SPOT_DELAY``
     - RW
     - 0
     - bits 7:0, frames
   * - 0x104 + 0x20 s
     - ``SPOT_DARK``
     - RW
     - 0
     - bits 15:0, unsigned
   * - 0x108 + 0x20 s
     - ``SPOT_GAIN``
     - RW
     - 0x00001000
     - bits 15:0, unsigned, 12 fraction bits
   * - 0x10C + 0x20 s
     - ``SPOT_OFFSET_U``
     - RW
     - 0
     - bits 15:0, signed, 8 fraction bits
   * - 0x110 + 0x20 s
     - ``SPOT_OFFSET_V``
     - RW
     - 0
     - bits 15:0, signed, 8 fraction bits

Revision
~~~~~~~~

``REVISION`` tells software which layout it runs on. ``MAJOR`` and ``MINOR`` name the release whose base layers the block was made from, 3 and 3 for release 3.3. ``METAL`` counts the metal-only revisions of that base, 0 as released and 1 after the first metal-only fix. Values with bit 7 set are reserved for rehearsals of a metal fix, which are never released, so a block in the field reads ``METAL`` below 0x80. The rehearsal on release 3.2's layout reads 0x03020080. Bits 15:8 read 0. A new base layout, made in all layers, takes the next ``MINOR`` or ``MAJOR`` and starts ``METAL`` at 0 again. Release 3.1 has a new pin map and therefore a base of its own, so it reads 0x03010000, where release 3.0 read 0x03000000. Release 3.2 is a new layout in all layers with the same pins, and reads 0x03020000, and release 3.3, another, reads 0x03030000. Release 3.3's first layout was never handed off, and the layout handed off as release 3.3 was built again in all layers under the same value. Releases up to 2.1 have no register at 0x03C and read 0 there, so a value of 0 means release 2.1 or earlier.

Each bit of ``METAL`` comes from its own pair of tie cells in the layout, one tie-high and one tie-low cell side by side, and the bit is wired to one of the two. A metal-only fix rewires the bits that it changes, so ``METAL`` changes with it while ``MAJOR`` and ``MINOR`` stay. Only the eight ``METAL`` bits can change this way. The release notes of each metal revision give its ``METAL`` value and what it fixes.

Software should read ``ID`` first and then ``REVISION``, compare the whole of ``REVISION`` with the values that it knows, and apply a workaround only for the revision that needs it. A ``METAL`` value that it does not know belongs to a newer metal revision of the same base, which the software should treat as the newest revision of that base that it knows, so every workaround must be harmless on a block in which its fault is fixed. An unknown ``MAJOR`` or ``MINOR`` is a later base, which software should treat as the newest base it knows. ``REVISION`` cannot tell releases 1.0, 2.0 and 2.1 apart, since all three read 0 there and share ``ID``. A write to 0x03C is answered OKAY and changes nothing, as for every read-only register.

AXI4-Lite behaviour
~~~~~~~~~~~~~~~~~~~

The slave handles one write and one read at a time. Write address and data may come in either order or together. A write takes effect at the half edge at which the later of the two is accepted, and ``axi_bvalid`` is high from that edge until ``axi_bready`` is seen. ``axi_awready`` and ``axi_wready`` are low from the acceptance of their channel until the response is accepted. A read is answered with the register's value just before the half edge at which ``axi_araddr`` is accepted, and ``axi_rvalid`` is high from that edge until ``axi_rready`` is seen. ``axi_arready`` is low until then.

When a write and a read of the same register are accepted at the same half edge, the read returns the old value.

Registers that the core domain updates (``STATUS`` and every counter except ``OUTSIDE_SAMPLES``) differ between the silicon and a simulation without delays at one kind of edge. When such a register changes at the core edge that is also the half edge accepting the read, the layout returns the value from before that edge, as stated above. A simulation without delays, of the RTL or of a netlist whose clock trees are plain buffers, returns the new value, because the divided clocks come from divider registers and rise there one step after the core edge. At that one edge the two differ by one core cycle, and a host must not depend on which it gets. ``OUTSIDE_SAMPLES``, which the quarter domain updates, returns the old value in both, since the quarter and half clocks rise in the same step. A testbench that reads a core register exactly at the edge of a change must expect the new value in simulation.

The release of a reset differs in the same way. When a half or quarter domain leaves reset at a core edge that is also one of its own edges, the layout keeps its registers in reset at that edge and they first take data at the next edge of their clock, while a simulation without delays lets them take data at that edge already. So the AXI ready outputs and the first encoder word can come one divided cycle earlier in simulation than in the layout after such a release.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - The same cell hit on consecutive core cycles, or by several spots in one frame
     - every hit is merged (peak and saturating sum), in any order
   * - A close during readout
     - held pending and counted, the open window keeps accumulating, the switch follows the end of readout
   * - A close during the clear after core reset
     - switches as usual. The closed buffer is read out after the clear, and ``STATUS.DRAINING`` stays high until then
   * - AXI write and read of one register at one edge
     - the read returns the old value
   * - A configuration write during traffic
     - frames handed to the lanes at least 24 core cycles (six quarter cycles) before the write's half edge use the old value, frames handed at or after that edge use the new one, and frames in between may use either, field by field (the order is free)
   * - A ``SPOT_DELAY`` write during traffic
     - frames whose first beat is taken at least three core edges after the write's half edge use the new delay, frames handed at least 24 core cycles before that edge use the old one, and any other frame may use either, spot by spot. A frame whose delayed sample would reach back before frame 0 is invalid for that spot
   * - A ``SPOT_DELAY`` write while a frame is incomplete, followed by a slot 0 beat that aborts it
     - the new frame uses the new delay, as any frame whose first beat comes three core edges after the write
   * - ``NEXT_ORIGIN_X`` or ``_Y`` written while a close is pending
     - the pending close keeps the origin captured at its command. A new close captures the new value
   * - A half reset while windows are open
     - no window is closed by it. A close whose write took effect before the reset stands
   * - A reset during a transfer
     - see Resets. A beat in flight on the swath port when the core reset asserts is lost. An AXI transfer is never accepted twice

Changes from release 3.2
------------------------

Release 3.3 is a new layout in the same outline with the same pin map. ``REVISION`` reads 0x03030000. ``QUEUE_DROPS`` no longer counts the operations of frames handed to the lanes before a core reset (section Clear after core reset). Release 3.2 counted those that met a full queue while the merge engines emptied the queues during the clear, which needs a bank to receive more operations than its queue takes, outside the supported geometry. Nothing else changes at the ports. The paths through the registers' clears are now timed and met (specification, section Resets), which changes nothing in a simulation without delays. Against release 2.1, ``make release21-diff`` finds every output equal except ``axi_rdata`` for a read of 0x03C, which answers 0x03030000 where release 2.1 answers 0, and for reads of ``QUEUE_DROPS`` after a core reset, which may answer less.

Changes from release 3.1
------------------------

Release 3.2 is a new layout of the same design in the same outline, with the same pin map. Only the value of ``REVISION`` changes at the ports: it reads 0x03020000, where release 3.1 read 0x03010000. The clock trees were built again for the sign-off's parasitics, so the clock arrivals that the chip sees in the timing views change (integration notes, section Timing views). The RTL differs from release 3.1's only in the constant of the ``MINOR`` field, so in the functional mode every output equals release 3.1's in every core cycle for the same inputs, except ``axi_rdata`` for a read of 0x03C. That follows from the one changed constant, and no simulation compares the two releases. Against release 2.1, ``make release21-diff`` finds every output equal except ``axi_rdata`` for a read of 0x03C, which answers 0x03020000 where release 2.1 answers 0.

Changes from release 3.0
------------------------

Release 3.1 changes only the pin map of the layout and the value of ``REVISION``. The ports, the outline and the side of every pin stay as they were, and each pin moves along its side (floorplan document, section Pins). ``REVISION`` reads 0x03010000, where release 3.0 read 0x03000000 (section Revision). Nothing else changes at the ports. The RTL differs from release 3.0's only in the constant of the ``MINOR`` field, so in the functional mode, for the same inputs in every core cycle, every output equals release 3.0's in every core cycle, except ``axi_rdata`` for a read of 0x03C. That follows from the one changed constant, and no simulation compares the two releases. Scan shift is left out, since the chains are stitched again in the new placement. Against release 2.1, ``make release21-diff`` still finds every output equal except ``axi_rdata`` for a read of 0x03C, which now answers 0x03010000 where release 2.1 answers 0.

Changes from release 2.1
------------------------

Release 3.0 adds the read-only register ``REVISION`` at 0x03C (section Revision), where release 2.1 read 0. Nothing else changes at the ports. In the functional mode, for the same inputs in every core cycle, every output equals release 2.1's in every core cycle, except ``axi_rdata`` for a read of 0x03C. ``make release21-diff`` compares the two RTL releases in that way. Scan shift is not compared, since the new layout has its own chain order. The bank map stays ``M274``.

Changes from release 2.0
------------------------

Release 2.1 changes only the bank map, from ``M234`` to ``M274`` (specification, section Banks). Cells in rows with ``wy[2]`` = 1 (``wy mod 8`` from 4 to 7) now lie in the bank whose bit 1 is inverted, and the other cells stay where they were. Release 2.0 was equal to release 1.0 at every port in every core cycle for the same inputs and ``SPOTS``. Release 2.1 is not, and it differs from release 1.0 in the same ways as from release 2.0.

The operations of the open window now queue in other banks. The readout reads a bank only in a cycle in which that bank's queue is empty, so its reads meet those operations in other cycles, and the drain waits for the closed window's operations in other queues. For the same inputs in every core cycle the ports differ as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Difference from release 2.0
   * - Readout beats
     - transferred in other core cycles, so ``swath_valid`` rises and falls in other cycles, with ``swath_last`` and ``swath_window_end`` on their beats. A readout can take longer as well as shorter, and it stalls for as long as one of its banks gets an operation in every core cycle
   * - End of a drain or a readout
     - in another cycle, so ``STATUS.DRAINING``, ``STATUS.READOUT`` and ``WINDOWS_DONE`` change in other cycles
   * - A close that meets a drain or a readout
     - it can be held in one release and not in the other. A held close switches at the first quarter edge at least three core edges after the readout's last beat is accepted, which can now be another quarter edge, earlier or later and by several quarter edges. In a run of the testbench that compares the two releases, with closes during readout (``make eco-diff-held``, ``SPOTS`` = 16, 150,000 core cycles, seed 1), 36 of the 74 held closes switched at another quarter edge, by 1 to 6 quarter edges and by 70 in all. ``STATUS.BUFFER`` then changes in another cycle, and the frames handed to the lanes in between go to the other window, or are counted in ``OUTSIDE_SAMPLES`` where they fall outside the window that is open. A pending close can also be replaced by a second close in one release only, so the number of windows, their origins and ``WINDOWS_DONE`` can differ. ``CLOSES_HELD``, the cycle in which ``STATUS.CLOSE_PENDING`` falls and the later switches can change with it
   * - A core reset during a drain or a readout
     - a different number of the window's beats have left when the reset asserts
   * - A full queue in either release
     - ``QUEUE_DROPS`` differs, and so do the cells whose operations were dropped

Everything else is equal under the following conditions, which must be met in each release on its own, because the same drain or readout can end earlier or later with ``M274`` than with ``M234``:

#. Neither release drops an operation.
#. Every close takes effect while ``STATUS`` reads 0 in ``CLEARING``, ``READOUT``, ``CLOSE_PENDING`` and ``DRAINING`` (``STATUS`` AND 0x17 is 0), and while no earlier close waits for its switch. ``STATUS`` does not show that wait (section Close command), so the host must keep track of its own closes, for example by comparing ``WINDOWS_DONE`` with the number of closes it has written since the core reset. That testbench (``make eco-diff``) counts its own closes for that reason.
#. No core reset asserts during a drain or a readout.

Then every switch falls on the same quarter edge and every window holds the same frames. Every cell value and the beat order of every window are equal, and so is every register read, except a read of ``STATUS.READOUT``, ``STATUS.DRAINING`` or ``WINDOWS_DONE`` whose half edge falls between the cycles at which the two releases end the same drain or readout. Only those cycles and the cycles in which beats are transferred and ``swath_valid`` rises or falls are free. The clear after core reset does not depend on the bank map, so ``STATUS.CLEARING`` and ``CLEAR_DROPS`` are unchanged in every case. Note that a host that times its closes or ``swath_ready`` from the readout will itself drive these inputs in other cycles.
