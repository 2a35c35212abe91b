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
Spare cells), and release 3.1 with its designed pin map at 63.83% (run
``route-7``).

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
cell) and one mux after the root. That start costs about 0.4 ns at the slow
corner, so the core tree starts behind a delay cell of the same size
(``sg13g2_dlygate4sd2_1``) and a root buffer (``sg13g2_buf_16``), and the
three trees arrive together. Each divider register drives its bypass mux
alone and the phase logic through a buffer, which keeps its clock edge sharp.

The tree builder grows the core, half and quarter trees from these roots. A
leaf drives at most eight sinks, which is the kit's fanout limit, and the
skew bound is 0.3 ns. The upper half of each tree's levels gets a
non-default rule. The builder reaches the banks and the readout in the
northeast within the insertion limit, so the core tree needs no separate
trunk.

The final layout of release 3.1 (run ``route-7``) gives these arrivals from
the clock port, each the mean of the early and the late arrival, with
extracted wires and one corner loaded at a time (``make clock-report``). The
limits are 3.0 ns of insertion for the core clock and 3.5 ns for the divided
clocks, divider included, and 0.6 ns of skew within a clock.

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
     - 2.43
     - 2.70
     - 2.87
     - 0.44
   * - ``half_clk``
     - slow
     - 2.50
     - 2.79
     - 2.93
     - 0.43
   * - ``quarter_clk``
     - slow
     - 2.58
     - 2.68
     - 2.88
     - 0.30
   * - ``scan_clk`` (shift)
     - slow
     - 2.43
     - 2.68
     - 2.87
     - 0.44
   * - ``core_clk``
     - fast
     - 1.09
     - 1.20
     - 1.27
     - 0.19
   * - ``half_clk``
     - fast
     - 1.07
     - 1.19
     - 1.25
     - 0.18
   * - ``quarter_clk``
     - fast
     - 1.11
     - 1.15
     - 1.22
     - 0.11
   * - ``scan_clk`` (shift)
     - fast
     - 1.05
     - 1.18
     - 1.28
     - 0.23

Of the 193,088 register pairs that cross between ``core_clk`` and a
divided clock (clock gates counted as captures), the worst differ by
0.48 ns at the slow corner and 0.15 ns at the fast one, against the limit of
0.7 ns. The worst slow pairs end on the readout's two clock gates, whose
clock pins sit higher in the core tree than the registers. The tree script
bounds that kind of pair in any floorplan: after the trees are built, each
register that feeds a clock gate of another clock moves up its own tree, one
buffer at a time, until its arrival is within 0.5 ns of the gate's clock pin
at the slow corner with estimated wires (``crossing_gate_margin``).

A level is a coarse step. In release 3.0 ``close_toggle`` started 0.84 ns
after the gates and needed three levels, which took it 0.56 ns ahead of the
mean of the half tree at sign-off. That register also takes an AXI write,
so it is a port register, and the sign-off holds those within 0.5 ns of
their clock's mean. The script therefore trims a moved register with one
clock buffer (``sg13g2_buf_1``) at a time while it runs more than 0.30 ns
ahead of its clock's mean with estimated wires, as long as its pairs stay
within 0.62 ns. The estimate reads such a register about 0.12 ns nearer
the mean than the sign-off does, which is why the guard sits that far
inside the 0.42 ns that release 3.0 used. In release 3.1 ``close_toggle``
needed two levels, one buffer was put in, and it ends 0.33 ns ahead of the
mean at sign-off, with its pairs at 0.48 ns. The half tree's skew fell
from 0.57 to 0.43 ns with it.

Each bank's read clock pin (``A_CLK``) is then moved one buffer up its
tree, where the net there drives fewer than eight loads. The read data leaves the macro 6.9 ns after that clock at the slow
corner and goes straight into the merge engine's capture registers, which
the tree clocks from leaves below its mean, so the earlier read clock gives
that path the leaf's delay (run ``route-7``, section Setup by cause). The
write port and its inputs stay on ``B_CLK``'s leaf. The macro clock pins
count as sinks, so the core tree's skew rose from 0.32 to 0.44 ns. In
release 3.1 six banks moved, and banks 6 and 7 kept their leaves.

The leaves of every tree are ``sg13g2_buf_4``, each driving at most eight
sinks nearby; ``sg13g2_buf_2`` leaves took 0.18 point of utilization off,
but left 0.74 ns of skew in the half and scan trees (run ``route-6``,
trial 5).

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
moves the figure by up to 0.2 point from one layout to the next. The
groups are split over the regions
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
