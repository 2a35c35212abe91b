Floorplan
=========

The block ``nzara_dil`` is laid out flat on a die of 3086.25 x 2057.5 um, a
3:2 rectangle with a core 2.5 um inside its edge. The twelve
``RM_IHPSG13_2P_512x32_c2_bm_bist`` macros (685.49 x 219.77 um) stand in
facing pairs, and the channel between the two macros of a pair is sized for
the logic that serves them. Utilization is counted as standard cells (no
fill) plus macros over the core area.

Die size
--------

The die follows from the synthesis at ``SPOTS`` = 16 (run ``synthesis-3``).
The netlist holds 102,323 cells, 18,902 of them registers, with 1.736 mm2 of
standard cells. The scan swap replaces each ``sg13g2_dfrbpq_1`` (48.99 um2)
by ``sg13g2_sdfrbpq_1`` (63.50 um2), which adds 0.274 mm2. The clock trees,
hold cells, repair and port buffers added 9.6% in the layout of run
``route-5``, to 2.211 mm2.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (mm2)
   * - Standard cells from synthesis
     - 1.736
   * - Scan flops in place of plain ones
     - 0.274
   * - Trees, hold cells, repair and port buffers (9.6%, run ``route-5``)
     - 0.201
   * - Standard cells on the final layout
     - 2.211
   * - Twelve macros (0.1507 mm2 each)
     - 1.808
   * - Core at 62% utilization
     - 6.482

A core of 6.48 mm2 asks for a die of about 6.55 mm2, over the
specification's limit of 6.35 mm2. The die is therefore the largest 3:2
rectangle inside that limit: a height ``h`` of 2057.5 um and a width of
1.5h = 3086.25 um give 6,349,959 um2. With the core 2.5 um inside the die
edge, its rows cover 6.311 mm2, and the layout of run ``route-5`` comes out
at 63.7%, inside the requirements' 62% +- 2%. Every 0.063 mm2 of cells that
a later run adds or saves moves the figure by one point, so the layout keeps
its growth down: area recovery after setup repair, one tie cell for every
eight adjacent constant pins of a macro instead of one a pin, and scan
chains that keep to one clock gate's subtree, which together took the figure
from 65.4% to 63.7% (run ``route-5``). Release 3.0, with its spare cells
and a smaller hold margin, comes out at 63.69% (run ``route-6``, section
Spare cells), release 3.1 with its designed pin map at 63.83% (run
``route-7``), release 3.2 at 63.92% (run ``route-8``), since at the
sign-off's parasitics the repairs add about 2,100 buffers more, and release
3.3 at 64.00% (63.997%, run ``signoff-15``), whose repairs also mend the
paths through the registers' clears. The band's edge then lies about
190 um2 of cells away.

Macro places
------------

The delay-line macros stand in the west as two pairs, D2 over D3 and D0
over D1, flush with the core's west edge. The swath banks stand in the
northeast as four pairs in two columns: S6 and S7 over S4 and S5, then S2
and S3 over S0 and S1, with the top row flush with the core's north edge.
Every signal pin of the macro lies on Metal2 along its bottom edge in R0, so
in each pair the upper macro is placed R0 and the lower one MX, and both pin
edges face the channel between them. Pairs meet back to back with a gap of
24 um, which is two halos, so no row is left between them.

.. list-table::
   :header-rows: 1

   * - Macros
     - Orientation
     - Place
   * - D2, D0 (``g_delay[2]``, ``g_delay[0]``)
     - R0
     - west column, upper macro of each pair
   * - D3, D1 (``g_delay[3]``, ``g_delay[1]``)
     - MX
     - west column, lower macro of each pair
   * - S6, S7, S2, S3 (``g_bank[6]``, ``[7]``, ``[2]``, ``[3]``)
     - R0
     - northeast block, upper row of each pair
   * - S4, S5, S0, S1 (``g_bank[4]``, ``[5]``, ``[0]``, ``[1]``)
     - MX
     - northeast block, lower row of each pair

The lower delay pair starts 400 um above the core's south edge, which leaves
the southwest corner to the clock root, the dividers and the reset
synchronizers beside ``core_clk``. The bank block ends 170 um short of the
core's east edge, which leaves the strip for the line readout by the swath
pins. The middle and the south are left to the spot lanes and the geometry
unit, which the encoder pins draw south. Each macro has a keep-out halo of 12 um on every side,
and the rows under it and its halo are cut.

Channel widths
--------------

Each channel is sized from its content at a density of 65% at most, over
the rows that remain between the two halos. The content is the synthesized
area of its logic with scan flops, grown by 17.5%, plus one delay cell of
about 0.7 ns (``sg13g2_dlygate4sd3_1``, 16.33 um2) for each of the 84 timed
inputs of a macro (both addresses and enables, write data and write mask).

.. list-table::
   :header-rows: 1

   * - Channel
     - Content
     - Area (um2)
     - Length (um)
     - Width (um)
   * - Bank pair
     - four merge engines (96,510) and their scan flops (16,309), four queue
       heads (11,047), grown, and 336 delay cells (5,487)
     - 151,030
     - 1395
     - 167 + 24 = 191, taken as 200
   * - Delay-line pair
     - half the deinterleaver (31,784) and its scan flops (6,421), grown,
       and 168 delay cells (2,743)
     - 47,634
     - 685
     - 107 + 24 = 131, taken as 140

A queue head is taken as one of the sixteen entries of its queue. The
readout strip holds the line readout (99,635 um2 and 21,765 um2 of scan
flops, grown to 142,645 um2) along the 1303 um of the bank block, which at
65% needs 168 um and is taken as 170 um. Rows snap the places to 3.78 um,
so the channels come out at 203.6 um and 143.1 um. The areas above are
those of run ``synthesis-2b`` (10 spots).

At 16 spots (run ``synthesis-3``) the merge engines, queue heads and readout
are the same size, so the bank channels and the readout strip stand. The
deinterleaver grows with ``SPOTS``: half of it is 43,569 um2 with 8,728 um2
of scan flops, which the same rule puts at 168 um for the delay-line
channel. The channel stayed at 140 um. The layout of run ``route-5`` routes
with no global-route edge short of free tracks and no router marker, and
its worst paths do not pass the channel; the global route trial with the
placement's heavier reserve shows the channel's east mouth as one of two
hot spots, where the deinterleaver's cells spill east of the macros towards
the lanes (run ``route-5``). A wider channel would move both delay-line
pairs 28 um apart and was not tried.

Pins
----

The pin map is designed from the data flow and is an input of the layout.
Each group of ports takes one compact stretch of a side, and that stretch
is found from fixed objects of the floorplan (the die, the macros and their
halos, the delay-line channels, the delay-line column's east edge and the
bank block's west edge), never from the cell placement. A change of the
netlist therefore moves no pin. Every signal pin stands on the die edge, on
Metal3 along the west and east sides and on Metal2 along the north and
south sides, with the shape that the router expects there (0.72 um into the
die and 0.2 um along the edge), centred on a routing track. The tracks start
at the die's origin in its southwest corner, every 0.42 um in y on Metal3 and
every 0.48 um in x on Metal2. No pin stands on an edge stretch that a macro
or its halo covers. These stretches are the west edge beside each delay-line
macro and the north edge over the bank block.

The objects that set the stretches are fixed settings of this floorplan,
held since release 2.0: the die, the macro places with their 12 um halos,
the 140 um delay-line channels, the 200 um bank channels, the 24 um gap
between pairs, the 400 um below the lower delay-line pair and the 170 um
readout strip. The map depends on nothing else, so a new netlist gives the
same map byte for byte. A change of any of these settings moves pins, and
the pin check stops the build until the map is renewed.

Within a group the ports follow each other in the order of the table, and
the bits of a bus in index order. Throughout the block the order runs away
from the southwest corner, so a higher index or a later port lies further
north on the west and east sides and further east on the north and south
sides. All pins of a group stand at one pitch, a whole number of routing
tracks. Where a group is centred, its first pin goes on the track nearest
to the stretch's centre less half the group's span, and a tie goes to the
lower track. Distances along the south and west sides are counted from the
die's origin. Macro edges are the macros' own boxes, without halos.

.. list-table::
   :header-rows: 1

   * - Group
     - Side
     - Ports in order
     - Pitch
     - Place
   * - ``reset``
     - west
     - ``core_rst_n``, ``half_rst_n``, ``quarter_rst_n``
     - 8 tracks (3.36 um)
     - first pin on the first track at or above 80 um, below D1's halo
   * - ``samples_low``
     - west
     - ``smp_data[0]`` to ``smp_data[31]``, ``smp_slot0``, ``smp_valid``
     - 8 tracks (3.36 um)
     - centred in the channel between the halos of D1 and D0
   * - ``samples_high``
     - west
     - ``smp_data[32]`` to ``smp_data[63]``
     - 8 tracks (3.36 um)
     - centred in the channel between the halos of D3 and D2
   * - ``clock``
     - south
     - ``core_clk``, ``scan_clk``
     - 8 tracks (3.84 um)
     - centred in the first 80 um of the south edge
   * - ``encoder_test``
     - south
     - ``enc_angle[0]`` to ``[31]``, ``enc_radius[0]`` to ``[23]``,
       ``enc_valid``, ``quarter_phase``, ``test_mode``, ``scan_en``,
       ``scan_in[0]`` to ``[15]``, ``scan_out[0]`` to ``[15]``
     - 8 tracks (3.84 um)
     - first pin on the first track one pitch east of 80 um
   * - ``axi``
     - north
     - AW (``axi_awaddr[0]`` to ``[11]``, ``axi_awvalid``,
       ``axi_awready``), W (``axi_wdata[0]`` to ``[31]``,
       ``axi_wstrb[0]`` to ``[3]``, ``axi_wvalid``, ``axi_wready``),
       B (``axi_bresp[0]``, ``[1]``, ``axi_bvalid``, ``axi_bready``),
       AR (``axi_araddr[0]`` to ``[11]``, ``axi_arvalid``,
       ``axi_arready``), R (``axi_rdata[0]`` to ``[31]``,
       ``axi_rresp[0]``, ``[1]``, ``axi_rvalid``, ``axi_rready``),
       then ``half_phase``
     - 8 tracks (3.84 um)
     - first pin on the first track at or east of the delay-line
       column's east edge
   * - ``swath``
     - east
     - ``swath_data[0]`` to ``[127]``, ``swath_valid``, ``swath_ready``,
       ``swath_last``, ``swath_window_end``
     - 9 tracks (3.78 um)
     - centred on the bank block's north-south extent, from the bottom of
       S0 and S1 to the top of S6 and S7

Each group must lie inside its stretch of the side: the west edge below
D1's halo for the resets, the two delay-line channels between the halos for
the samples, the first 80 um of the south edge for the clocks and the rest
of it for the encoder and test group, the north edge from the delay-line
column's east edge to the bank block's halo for AXI, and the bank block's
extent on the east edge for the swath port.

Lane k of ``smp_data`` feeds delay-line SRAM k through one register of the
deinterleaver, so the lower half of the sample word enters by the channel of
D0 and D1 and the upper half by the channel of D2 and D3. The sample bus is
therefore two groups, and the map writes the gap between the last pin of
``samples_low`` and the first pin of ``samples_high``. The resets go to the
synchronizers in the southwest corner beside the clock root, which is why
they sit at the south end of the west side. The encoder bus draws the
geometry unit towards the clock corner, from where its results fan out to
the lanes. The test and scan pins follow, because they have no place of
their own in the data flow. No register stands behind the AXI inputs. They
go through the accept and decode logic straight into the address and data
registers, ``close_toggle`` and the per-spot clock gates of the register
file, so the AXI stretch sets the length of those paths. It is anchored to
the delay-line column's east edge, which does not move with the placement,
and the register file is drawn under it. The swath port stands beside the
readout strip, whose registers drive it.

The pitch follows what each pin row feeds. A standard-cell row is 3.78 um
high, which is 9 Metal3 tracks. At that pitch each of the 132 swath pins
faces one row of the readout's output registers, and the group takes 495 um
of the bank block's 1,312 um. The lower delay-line channel holds only
119 um between the halos, too little for 34 pins at one row (125 um), so the
sample groups use 8 tracks (3.36 um). That is still about one pin for each
row of the deinterleaver's input registers, which take one register a pin,
and each pin wire takes one Metal3 track in eight at the channel's mouth.

On the north and south sides the pins are on Metal2 and their registers
stand in rows that run along the edge. Behind the 57 encoder pins stand 44
capture registers (``enc_angle[11:0]`` is not used), each 16.8 um wide with
scan. At 8 tracks (3.84 um) the encoder pins span 215 um, and the registers
fill about three and a half rows of that length, so each stands within a
few rows of its pin. A pitch of 4 tracks would stack them seven rows deep,
and 16 tracks would stretch the encoder pins over 430 um from the clock
corner. The AXI inputs have no registers behind them, so their pitch is set
by the reach of the decode logic. At 8 tracks the group spans 407 um, so
the register file's decode can stand within about 400 um of every AXI pin.

The map is ``flow/pin_map.csv``. It lists each group with its side, layer,
stretch, pitch and pin count, the gap between the two sample groups, and
each pin with its group, layer, centre and size. ``flow/pin_map.tcl``
computes it from the rules above and the placed macros and writes it into
the build folder at the floorplan stage. The floorplan script then places
every pin from the committed map with ``place_pin``, and the tool's pin
placer is not run. Only ``make pin-map`` copies the map from the build folder
over the committed one. The project's pin check (``make check-pins``) runs on
the placed and the final layout and fails when the map written by the
generator differs from the committed one, when either layout differs from
the committed map in any pin's name, layer, place or size, or when the
committed map breaks one of the rules above. A floorplan change that moves a
channel by one row therefore stops the build until the map is renewed on
purpose. From release 3.1 on, the map changes only in a commit that renews
it with ``make pin-map``, together with the floorplan change that caused it
if there is one. The commit gives the reason, and the integration notes give
the number of pins that moved against the last release, whose places the
hand-off's pin list holds.

Layers and grid
---------------

Signals use Metal1 to Metal5, with routing tracks at 0.48 um in x and
0.42 um in y on each of them. The grid has Metal1 rails along the rows and
TopMetal1 straps of 2.2 um at a pitch of 50.4 um, which are the block's
supply pins. The macros' supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``)
run upright on Metal4, so Metal5 stripes of 2 um at a pitch of 20 um cross
each macro and join the straps above. The block has no TopMetal2 shape.

The strap pitch is set by the static drop. With straps every 75.6 um the
placed design showed 2.1% of drop on VDD in the lanes, where the rails run
farthest from a strap, before any clock tree and against the limit of 3%.
At 50.4 um it showed 1.1%.

Clock trees
-----------

The root mux stands at the southwest corner beside ``core_clk`` and
``scan_clk``. Both divider registers, both bypass delay cells and both bypass
muxes are placed right beside it and take the root clock directly, ahead of
any tree, so each divided tree starts one register (in shift mode one delay
cell) and one mux after the root mux, 0.59 ns later at the slow corner. The
core tree starts behind a delay cell (``sg13g2_dlygate4sd1_1``, 0.31 ns) and
a root buffer (``sg13g2_buf_16``). Each divider register drives its bypass
mux alone and the phase logic through a buffer, which keeps its clock edge
sharp. The placement keeps the divider registers' outputs free of buffers
(``set_dont_touch`` on those two nets until the tree script splits their
loads), since the timing-driven placer once put a bypass mux behind a
phase-logic buffer and made the half clock 3 ns late (run ``route-8``,
trial 1).

The tree builder grows the three trees from these roots and balances them
together, since all three come from ``core_clk``. A leaf drives at most
eight sinks, the fanout limit of the kit's Liberty, and the skew bound is
0.3 ns. The upper half of each tree's levels gets the builder's
non-default rule (``cts_ndr``). The clock enters at the southwest corner and
most of its load lies to the northeast, so the latest registers hang from a
trunk of nine levels that crosses the die, and most of them sit behind a
clock gate in the readout or the register file.

The builder aims its slew at the register clock pins only. Inside a tree it
can leave a weak cell on a long net, and the long nets of the register
file's gated subtrees route to 40 to 60% more capacitance than the
placement's estimate gives them. Once the trees are built, every clock
buffer or inverter whose output slew at the slow corner exceeds the leaves'
aim (``cts_leaf_slew``, 0.12 ns) therefore steps up one size, round by round
until none does, before the crossing gates are balanced and the tree is
repaired (``cts/clock_sizing.rpt``). On release 3.3's placement this takes
494 cells up in two rounds; without it the half clock's latest registers,
behind two ``sg13g2_inv_2`` of one gated subtree, took 1.14 ns from their
clock gate and the scan clock's skew came to 0.723 ns (run ``route-10``).

The placement times the paths through the registers' clears, as every
other step does. Placed without the clear arcs, release 3.3's trees came
out 0.13 to 0.17 ns earlier by the tree stage's estimate, but the repairs of
those paths then took the layout to 64.27% (``route-10``, trial 2), so the
placement keeps them.

Parasitics
~~~~~~~~~~

The trees are built, repaired and judged at the sign-off's parasitics. The
estimates of the tree builder and of every repair take the technology LEF's
via resistance and the corner's capacitance scale (1.12 slow, 0.88 fast),
and every clock figure below comes from the final layout extracted as the
sign-off extracts it, one corner a session (``make clock-report``). Release
3.1's tree was built and judged with 2 ohm a via cut and nominal
capacitance. A clock net that climbs from a cell pin to Metal4 and back
passes six cuts, 120 ohm at the LEF's 20 ohm a cut, which costs a net of
100 fF about 12 ps, so over the seventeen nets from the root to a gated
register the vias alone are worth up to 0.2 ns. Release 3.1's latest core
register arrived at 2.87 ns by its own report and at 3.04 ns at the
sign-off's parasitics (run ``parasitics-1``).

Targets
~~~~~~~

The limits are 3.0 ns of insertion for the core clock and 3.5 ns for the
divided clocks, divider included, 0.6 ns of skew within a clock and 0.7 ns
between the two registers of a crossing pair. The design aims inside them
at the slow corner: the latest core register at 2.90 ns, the divided trees
at 3.4 ns, 0.55 ns of skew in every clock of both modes (``scan_clk``
included, which spans all three trees) with the macro clock pins counted,
0.65 ns at every crossing pair with the clock gates counted, and the port
registers within the sign-off's 0.5 ns of their clock's mean. The 0.1 ns
below the core limit covers the spread between layouts of the same
settings: trials 8, 10 and 11 of ``route-8`` share one tree and put the
latest core register between 2.778 and 2.825 ns, while trials with other
leaf aims moved it by up to 0.2 ns.

Insertion budget
~~~~~~~~~~~~~~~~

The budget from the port to the latest register of each tree, at the slow
corner and the sign-off's parasitics, in release 3.3's layout (run
``signoff-15``), each the mean of the early and the late arrival.

.. list-table:: ``core_clk``, latest register ``u_deinterleaver.g_buffer[0].g_spot[11].g_used.sample_q[15]``
   :header-rows: 1

   * - Stage
     - Cells
     - Delay (ns)
     - Arrival (ns)
   * - Port and root mux
     - ``sg13g2_mux2_1``
     - 0.200
     - 0.200
   * - Core root delay
     - ``sg13g2_dlygate4sd1_1``
     - 0.305
     - 0.505
   * - Root buffer
     - ``sg13g2_buf_16``
     - 0.160
     - 0.665
   * - Tree to the clock gate
     - four ``_8`` and ``_16`` inverters, six ``_8`` and ``_16`` buffers
     - 1.523
     - 2.188
   * - Deinterleaver clock gate
     - ``sg13g2_slgcp_1``
     - 0.161
     - 2.349
   * - Gated tree, two levels and the leaf
     - two ``sg13g2_inv_2``, ``sg13g2_buf_4``
     - 0.369
     - 2.718

.. list-table:: Divided trees, latest registers
   :header-rows: 1

   * - Stage
     - ``half_clk`` (ns)
     - ``quarter_clk`` (ns)
   * - Port and root mux
     - 0.200
     - 0.200
   * - Divider register, clock to output
     - 0.369
     - 0.374
   * - Bypass mux
     - 0.221
     - 0.207
   * - Tree to the clock gate
     - 1.383
     - 1.042
   * - Clock gate and gated tree
     - 0.493
     - 0.874
   * - Latest register
     - 2.666 (``u_axi_regs.g_spot[5].delay_q[6]``)
     - 2.697 (``g_lane[7].u_lane.operation[21]``)

The core root delay moves the core tree against the divided trees. Release
3.1 used ``sg13g2_dlygate4sd2_1`` (0.39 ns at these parasitics) so that the
core tree started with the divided ones. With the builder balancing the
three trees together, a cell of 0.31 ns took the latest core register 0.08
ns lower in the builder's estimate and 0.08 ns lower at the final layout
(``route-8``, trials 3 and 4, which differ in that cell only), and the
worst crossing pair stayed at 0.43 to 0.45 ns. A plain buffer there
(0.1 ns) took the estimate 0.22 ns lower, but moved the readout's clock
gates so far ahead of ``close_toggle`` that it had to climb further up its
tree (below), with 0.59 ns of half-tree skew and a pair at 0.63 ns in the
builder's estimate.

The leaves aim at a slew of 120 ps at the slow corner (``cts_leaf_slew``).
The builder otherwise takes its aim from the libraries' pace, which gives
83.6 ps with the platform's Liberty. At the sign-off's parasitics a
``sg13g2_buf_4`` leaf then drives about four registers, and the tree took
4,815 leaves and 94,200 um2 where release 3.1's took 3,528 leaves and
69,800 um2 (trial 7). At 120 ps it takes 3,503 leaves and 69,100 um2
(trials 8 to 11). The sign-off holds every register clock pin to 150 ps
of slew at the typical corner, and the release run's figure is in its
record.

Crossing gates and port registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Of the 193,088 register pairs that cross between ``core_clk`` and a
divided clock, the clock gates counted as captures, the worst differ by
0.488 ns at the slow corner and 0.197 ns at the fast one in release 3.3
(run ``signoff-15``). The readout's
two clock gates take ``close_toggle`` (half clock) at their enable, and
their clock pins sit higher in the core tree than the registers, since
their gated trees are deep. After the trees are built, each register that
feeds a clock gate of another clock moves up its own tree, one buffer at a
time, until its arrival is within 0.5 ns of the gate's clock pin at the
slow corner with estimated wires (``crossing_gate_margin``). The register
takes its clock through a tap buffer (``crossing_tap_cell``,
``sg13g2_buf_4``) that stands beside the driver of the tree net it moves
to, so that the tree net gains one pin and none of the register's wire.
Hung on that net directly, the wire of about 200 um to ``close_toggle``
slowed the 93 half-clock sinks below a ``sg13g2_buf_2`` by 0.16 ns (run
``route-10``). That register also takes an AXI write, so it is a port register, which the sign-off holds
within 0.5 ns of its clock's mean. The script therefore trims a moved
register with one clock buffer (``sg13g2_buf_1``) at a time while it runs
more than 0.30 ns ahead of its clock's mean (``crossing_trim_guard``), as
long as its pairs stay within 0.62 ns (``crossing_trim_limit``), both with
estimated wires.

Both limits can be met only while the gate's clock pin lies within about
0.9 ns of the register's clock mean (0.30 plus 0.62 in the estimate), and a
level of the half tree is 0.1 to 0.2 ns. The script does not fail when its
trim stops on the pair guard with the register still ahead of the guard;
the clock report's pair limit and the sign-off's port-register check then
catch it. In release 3.3 the pairs stand at 0.513 and 0.487 ns as built,
``close_toggle`` moves up two levels through its tap, and the estimate puts
it 0.145 ns ahead of its clock's mean with its pairs at 0.354 and 0.329 ns,
so no trim buffer follows. Moving the gate's
clock pin down its tree instead would delay every register behind it, the
latest core registers among them.

Bank read clocks
~~~~~~~~~~~~~~~~

Each bank's read clock pin (``A_CLK``) is then moved one buffer up its
tree, where the net there drives fewer than eight loads. The read data
leaves the macro 6.9 ns after that clock at the slow corner (the SRAM's
slow Liberty, clock to ``A_DOUT``) and goes straight into the merge
engine's capture registers, which the tree clocks from leaves below its
mean, so the earlier read clock gives that path the leaf's delay (run
``route-7``, section Setup by cause). The write port and its inputs stay on
``B_CLK``'s leaf, so a bank's read clock runs one leaf delay (0.2 to 0.3 ns)
ahead of its write clock. The macro clock pins count as sinks. In release
3.2 all eight banks moved.

Arrivals
~~~~~~~~

Release 3.3's layout (run ``signoff-15``) gives these arrivals from the
clock port, each the mean of the early and the late arrival, at the
sign-off's parasitics with one corner loaded at a time (``make
clock-report``).

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Least (ns)
     - Mean (ns)
     - Most (ns)
     - Skew (ns)
   * - ``core_clk``
     - slow
     - 2.305
     - 2.592
     - 2.718
     - 0.414
   * - ``half_clk``
     - slow
     - 2.344
     - 2.517
     - 2.666
     - 0.322
   * - ``quarter_clk``
     - slow
     - 2.360
     - 2.519
     - 2.697
     - 0.337
   * - ``scan_clk`` (shift)
     - slow
     - 2.284
     - 2.550
     - 2.718
     - 0.434
   * - ``core_clk``
     - fast
     - 1.025
     - 1.150
     - 1.236
     - 0.211
   * - ``half_clk``
     - fast
     - 1.003
     - 1.072
     - 1.135
     - 0.132
   * - ``quarter_clk``
     - fast
     - 1.013
     - 1.077
     - 1.149
     - 0.135
   * - ``scan_clk`` (shift)
     - fast
     - 0.985
     - 1.123
     - 1.237
     - 0.251

In shift mode every register takes ``scan_clk`` through the same trees,
with the bypass delay cells in place of the divider registers, so the scan
clock's skew spans all three trees.

Margins
-------

Every repair of the flow keeps a margin, and each margin is the residual of
the flow's final timing against the sign-off's on one layout plus the drift
from the parasitics that the repair works on to the final extraction. The
residual was measured by ``make correlation`` against a sign-off run of
route-8's trial 2 (run ``correlation-1``), the drift from the slack tables
that each stage writes and, at the tree, endpoint by endpoint (trial 8).

On the 176 setup endpoints that the sign-off puts within 0.5 ns of a miss
the flow read at most 2.1 ps better than the sign-off, and on the 14,881
hold endpoints within 0.2 ns at most 1.7 ps. The groups that lie further
apart (output ports, recovery, AXI inputs of the half clock, a few
multi-input cells) read worse in the flow, except recovery, whose least
slack at sign-off is 0.87 ns.

The release layout showed one more group. Its setup paths from the half
and quarter clocks into the core clock read 10 to 14 ps better in the flow
than at the sign-off (48 endpoints within 0.5 ns, worst path +0.272 ns in
the flow and +0.258 ns at the sign-off). The sign-off counts the slew of
the clock muxes' select arc from ``test_mode``, whose net is slow, and the
layout tool drops the arc of a pin held constant (run ``metal-1``). The
ECO's 0.01 ns setup margin does not cover it on these paths. A later base
layout should buffer that select net, or take the margin from this group.
Release 3.3 keeps release 3.2's margins and tree settings. Its tree stage
adds the tap buffers and the sizing of slow clock cells (section Clock
trees), and its placement the wider spare search.

.. list-table::
   :header-rows: 1

   * - Margin
     - Setting
     - Value (ns)
     - Residual plus drift
   * - Setup repair and area recovery at the tree
     - ``setup_margins`` tree
     - -0.04
     - 0.002 residual; the tree's estimate read the worst setup 0.08 ns worse than the final extraction (trial 2); per endpoint, the near-critical ones from 0.29 ns worse to 0.08 ns better, 13 ps worse at the median (trial 8)
   * - Setup repair and area recovery at global routing
     - ``setup_margins`` route
     - -0.065
     - 0.002 residual; global routing read the worst setup 0.13 ns worse than the extraction after detailed routing (trial 2)
   * - Setup repair in the ECO
     - ``setup_margins`` eco
     - 0.01
     - 0.002 residual; the ECO times the final extraction itself, so no drift
   * - Hold repair at the tree and at global routing, functional mode
     - ``hold_margin``
     - 0.02
     - 0.002 residual; global routing read the worst hold 18 ps better than its extraction, the tree's estimate 4 ps
   * - Hold repair at the tree, shift mode
     - ``shift_hold_margin``
     - 0.02
     - as the functional mode
   * - Hold repair in the ECO, functional mode
     - ``eco_hold_margins``
     - 0.05
     - 0.002 residual; the ECO loads both corners, and that session read the output ports' hold up to 0.047 ns better than a session of the fast corner alone (route-8, trial 3)
   * - Hold repair in the ECO, shift mode
     - ``eco_hold_margins``
     - 0.01
     - 0.002 residual; the two-corner session read shift hold worse than the one-corner sessions
   * - Slew and capacitance in the ECO
     - ``limit_margin``
     - 12%
     - none of it is residual, since the final extraction gives the sign-off's slews; what it covers is the nets that the ECO's own repair changes and times on estimates until they are routed again, and that was not measured

The estimates of the tree and of global routing read setup worse than the
final extraction, so their repairs aim below zero. Trial 10 took the whole
worst-path drift (-0.08 and -0.13 ns) and left +0.030 ns of setup at the
final layout; trial 11 took half of it and left +0.272 ns with 0.03 point
less utilization, since the repairs then spent less on paths that the
estimate reads too badly; with +0.01 at both (trials 6 to 9) the layouts
came out 0.3 to 0.45 point higher. A path that the estimate reads too well
is left to the ECO, which repairs setup on the final extraction.

The repairs at the tree, at routing and in the ECO load both corners in one
session, since one repair must see setup at the slow corner and hold at the
fast one. Against sessions of one corner on the same wires, such a session
read the same worst setup and the same register-to-register hold, and read
the output ports' hold up to 0.047 ns better, which the ECO's functional
hold margin takes up. Every figure that the flow reports or judges by, in
the final timing, the worst paths by group, the clock report and the views,
comes from a session of one corner.

Lanes and geometry
------------------

The data flows from the delay lines in the west through the lanes to the
serializer and crossbar, and from there to the banks in the northeast. The
placer puts the sixteen lanes in the band between the delay-line column and
the bank block (about x = 700 to 1,450 um), the serializer and crossbar
southeast of them under the banks, the register file along the delay-line
column, and the geometry unit in the southwest by the encoder pins. Each
lane's core registers (products, gained and held registers, slot copy) and
its quarter registers stand together, and both trees reach them with leaves
in the same band, so the 24,156 core-to-quarter and 75,360 quarter-to-core
pairs differ by at most 0.29 and 0.31 ns at the slow corner. The geometry
unit hands cosine and the angle terms to every lane within a core cycle,
0.4 to 1.7 mm away; an inclusive region that put it in the middle of the
lanes lost 0.12 ns of setup and added 39,000 um2 of repair, because the
worst paths start at the spot registers, and was taken back
(run ``route-5``, trial 9).

The two divider registers are clocked from the root in shift mode too, about
2.2 ns before the registers that follow them in their scan chains. Hold
repair pads the paths that leave them, and they meet hold in shift mode like
every other path. The clock report lists the two registers apart from the
sinks of the trees.

Spare cells
-----------

Release 3.0 adds groups of spare gates and the tie pairs of
``REVISION.METAL`` (specification, section Revision and metal fixes). Their
count is set by the utilization band, since the die and the core stay as
they are. The release 3.0 netlist without spares came out at 63.83% with the
hold margin of 0.1 ns that earlier releases used (run ``route-6``, trial 1).
Most hold cells of the functional mode sit on scan data inputs, and a margin
of 0.05 ns took the layout to 63.65%, with fast hold at +0.100 ns in the
functional mode and +0.046 ns in shift at the end of the flow (trial 2).
That leaves about 0.15 point, or 9,500 um2, below the 63.8% that keeps a
margin for repair inside the band of 62 +- 2%.

A group takes 112.5 um2, so the band leaves room for about 80 groups. We
use 73, which gives each of the 27 unit regions at least one and every lane
two, and adds 8,212 um2 (0.13 point). The release layout with them comes
out at 63.69%. For release 3.1 the count was set again from a layout
without spares, which came out at 63.51% (run ``route-7``, trial 4). The
73 groups stay, and the release layout comes out at 63.83%, since repair
moves the figure by up to 0.2 point from one layout to the next. Release
3.2 keeps the 73 groups and comes out at 63.92% (run ``route-8``), inside
the band but 0.12 point over the 63.8% that the count was set against.
Release 3.3 keeps them too and comes out at 64.00% (63.997%, run
``signoff-15``), 0.2 point over the 63.8% that the count was set against
and 0.003 point inside the band. The groups are split over the regions
in proportion to each region's standard-cell area after the first global
placement, by largest remainder, with at least one a region:

.. list-table::
   :header-rows: 1

   * - Region
     - Cells found by
     - Groups
   * - Delay-line channels, lower and upper
     - ``u_deinterleaver`` cells between each pair of delay-line macros
     - 2 and 2
   * - Lanes 0 to 15
     - ``g_lane[i].u_lane``
     - 2 each, 32
   * - Geometry unit
     - ``u_geometry``
     - 4
   * - Serializer and crossbar
     - ``u_serializer``, ``u_crossbar``
     - 16
   * - Bank channels S0/S2, S1/S3, S4/S6, S5/S7
     - the two merge engines of the channel
     - 2 each, 8
   * - Readout strip
     - ``u_readout``
     - 4
   * - Register file
     - ``u_axi_regs``
     - 4
   * - Clock and reset corner
     - ``u_clock_reset``
     - 1

Within a region the groups stand at the middles of slices of equal cell
count along the region's longer side, so they spread over the region's
logic rather than sitting at its centre. Each group is two abutting rows of
cells, placed and fixed after the first global placement and before the
timing-driven one, so the logic is placed around it. The eight tie pairs of
``REVISION.METAL`` are placed beside the register file's read path, each
pair abutting in one row, and fixed at the same step. Spares, their tie
nets and the tie pairs are marked so that no repair, buffer removal or tie
repair touches them, and the floorplan check counts them by region on the
placed and the final layout (``make check-floorplan``,
``make check-floorplan-final``).
