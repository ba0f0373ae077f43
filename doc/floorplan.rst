Grebe-BF floorplan
==================

The slice ``grebe_bf`` is a rectangle of 528.228 x 308.880 um with every port
on its south edge. The eight tiles stand in two rows of four, as mirrored
pairs on either side of a central spine. Each tile has its SRAM pair beside
its outer edge, and the spine holds the top's own logic (input stage, frame
sequencer, injector, sum tree and output FIFO). A south strip under the rows
holds the port registers, and a row channel runs between the two rows.

.. figure:: pictures/grebe_bf_placed.png
   :width: 100%

   Placed slice, with the cell density shown over the macros and pockets.
   North is up.

Outline
-------

Sizes are in micrometres. Macros and rows step in multiples of 2.16 um, which
is eight cell rows (0.27 um) and 45 M4 tracks (0.048 um), so the tile and SRAM
pins stay on the routing grid.

====================  ==================  ===================================
Item                  Size                Derivation
====================  ==================  ===================================
tile                  47.088 x 136.080    tile abstract
SRAM                  33.250 x 46.800     SRAM abstract
tile channel          4.344               plain channel, at most 10
SRAM to tile gap      10.800              read-wire fan-out, see `SRAM pairs`_
south strip           12.960              widest strip cut, see `Routing cuts`_
row channel           21.600              widest channel cut, see `Routing cuts`_
spine                 152.064             pin field of 144.0 and margin
top margin            2.160               clear of the north row
die                   528.228 x 308.880   aspect 1.71
core margin           1.080               every side, core of 161,356 um2
====================  ==================  ===================================

The macros take 76,159 um2, 47.2% of the core. After placement the cells add
3,886 um2, tap and end cells included, for a utilization of 49.6%.

Tiles
-----

The tiles of a pair face each other. The east tile of each pair is the west
tile flipped about the y axis (``MY``), so both put their read-data pins on
the outer edge. Both rows have the same x positions.

==========  ===========  =====  =======  =======
Tile        Orientation  Row    x        y
==========  ===========  =====  =======  =======
u_tile0     R0           south  45.552   12.960
u_tile1     MY           south  96.984   12.960
u_tile2     R0           south  384.192  12.960
u_tile3     MY           south  435.624  12.960
u_tile4     R0           north  45.552   170.640
u_tile5     MY           north  96.984   170.640
u_tile6     R0           north  384.192  170.640
u_tile7     MY           north  435.624  170.640
==========  ===========  =====  =======  =======

The channel between the tiles of a pair carries no wires along the row and has
no placement rows, so no cell is legalized into it.

SRAM pairs
----------

The two SRAMs of tile n (``u_portN/u_sram_even/u_macro`` and
``u_portN/u_sram_odd/u_macro``) stack in one column beside the tile's outer
edge, with their pin edge (M4, the whole left edge of the SRAM) facing the
tile. West of an unflipped tile the SRAMs are flipped about the y axis (``MY``),
east of a flipped tile they stay ``R0``.

The stacking is chosen by the read wires. For every order of the pair and
every vertical flip of each SRAM, the SRAM pins are set level with the tile's
read-data pins where the two groups can match, else the pair is centred on the
tile, and the choice with the fewest read wires overlapping at one height is
kept. With the present tile abstract the odd SRAM is below (tile y + 21.264)
and the even SRAM above (tile y + 68.064), both unflipped. The pockets below
and above the pair are 21.2 um tall.

The tile abstract spreads its read-data pins along the whole west edge
(``rd_data_odd`` from 1.06 to 130.57 um, ``rd_data_even`` from 5.29 to
134.74 um, 0.24 to 0.29 um apart), while each SRAM gathers its 256 read pins
in 12.3 um. The 512 read wires of a pair therefore fan out in the gap, and 256
of them overlap at the worst height. At 48.6 vertical tracks a micrometre on M3
and M5, half of them usable, that sets the gap to 10.8 um. Were the tile's
read-data pins grouped at the middle of its west edge at the M4 pitch, even
word above and odd below with bit 0 at the middle, the SRAM pins would meet
them level, the gap would shrink to 2.16 um and the die to 485.5 x 308.9 um
(aspect 1.57). The floorplan script takes either pin plan. A trial with the
stand-in abstract, which has that pin plan, placed at 52.4% with 127.6 ps of
setup slack, but its trial global route overflowed 1,047 gcells along the top
margin, where the control wires of the north pockets ran. That plan would
need a wider top margin.

Pockets
-------

The memory-port and write-data registers of pair n (cells named ``u_portN/*``)
are placed in an inclusive region over the pair's column, from the SRAM's
outer edge to the tile and over the tile's height. The cells that join them to
the SRAMs and to each other on nets of three pins or fewer (the inverters
behind QN outputs, the address multiplexers) go into the same region. Without
them the placer pulls that glue into the spine, and the wires cross the tile
along the row, where no layer is free (global routing then overflowed on
31,500 tracks). Each pocket holds 273 register and about 290 glue cells.

The write-bus registers of the input stage (``u_input/write_*``, 268 cells)
are placed in a region of the spine that spans the row channel's mouth,
21.6 um above and below it. From there every pocket is about 390 um away at
most. Placed near the pins, the far pockets missed the clock by 340 ps.

Routing cuts
------------

The top routes signals on M2 to M7. A tile blocks M1 to M6, so over a tile
only M7 is free, and it runs north to south. Wires along a row therefore run
only in the south strip, in the row channel and in the spine. The south row's
tiles face the strip with their south-edge pins, and the north row's tiles
face the row channel. The write bus (268 bits, broadcast to every pair) runs
once in the row channel, where the pockets above the south pairs and below the
north pairs meet it. The read loop closes within each tile's column, so no
read wire crosses a cut. The ring runs from the injector through ``u_tile0``
to ``u_tile3``, crosses the spine to ``u_tile7``, and returns through
``u_tile4``, which sends back only its valid bit.

Each cut is a north-south line. The cuts beside ``u_tile1`` and ``u_tile2`` lie
in the channel between the tiles of a south pair and cross the strip. Those
beside ``u_tile5`` and ``u_tile6`` lie in the same channels of the north row
and cross the row channel. The mouths are the spine's edges. Tile control is
the sequencer's seven bits, reset, scan enable and four scan chains in and
out, 17 wires a tile. Port is the reset and read strobe of each pair beyond
the cut.

===================  =======  =======  ====  =====  ====  =====  ======  ======
Cut                  Partial  Control  Ring  Write  Port  Wires  Height  Tracks
===================  =======  =======  ====  =====  ====  =====  ======  ======
beside T1, strip     121      17       66    0      0     204    12.96   808
beside T5, channel   121      17       34    268    4     444    21.60   1347
beside T2, strip     121      17       66    0      0     204    12.96   808
beside T6, channel   121      17       66    268    4     476    21.60   1347
west mouth, strip    242      34       66    0      0     342    12.96   808
west mouth, channel  242      34       34    268    8     586    21.60   1347
east mouth, strip    242      34       66    0      0     342    12.96   808
east mouth, channel  242      34       66    268    8     618    21.60   1347
===================  =======  =======  ====  =====  ====  =====  ======  ======

The tracks along a row are those of M2 (seven in a 0.27 um cell row, 25.9 a
micrometre), M4 (20.8) and M6 (15.6), 62.3 a micrometre. Half of them are
taken as usable, for power straps, vias and the router's margin, so a strip
carries 31.2 wires a micrometre. The strip needs 342 / 31.2 = 11.0 um and the
row channel 618 / 31.2 = 19.8 um, rounded up to 12.96 and 21.60. The row
channel is wider than the 10 um first planned for it because it carries the
write bus as well as the north row's partials.

The spine is set by the pin field, 601 pins at 0.24 um (144 um). Across it,
M3, M5 and M7 give 64.2 vertical tracks a micrometre, about 9,700 in all,
against fewer than 1,000 wires that pass between the strip and the row channel.

Pins
----

Every port is on the south edge, on M5, 0.024 x 0.192 um, 0.24 um (five
tracks) apart, in one field centred on the spine. The order is the hub's,
west to east: the control and scan ports first, then lane 0 to lane 15, each
input lane beside its output lane. Within a bus, bit 0 is to the west. The
port registers sit in the strip under the field, so no lane runs along the
strip past the spine's mouths.

=================  ====  ===========  ===========
Port               Pins  West x (um)  East x (um)
=================  ====  ===========  ===========
in_tag             11    192.108      194.508
in_valid           1     194.748      194.748
in_ready           1     194.988      194.988
in_error           1     195.228      195.228
out_valid          1     195.468      195.468
out_ready          1     195.708      195.708
out_line           6     195.948      197.148
clk                1     197.388      197.388
rst_n              1     197.628      197.628
scan_en            1     197.868      197.868
scan_in            32    198.108      205.548
scan_out           32    205.788      213.228
in_data[15:0]      16    213.468      217.068
out_data[15:0]     16    217.308      220.908
in_data[31:16]     16    221.148      224.748
out_data[31:16]    16    224.988      228.588
in_data[47:32]     16    228.828      232.428
out_data[47:32]    16    232.668      236.268
in_data[63:48]     16    236.508      240.108
out_data[63:48]    16    240.348      243.948
in_data[79:64]     16    244.188      247.788
out_data[79:64]    16    248.028      251.628
in_data[95:80]     16    251.868      255.468
out_data[95:80]    16    255.708      259.308
in_data[111:96]    16    259.548      263.148
out_data[111:96]   16    263.388      266.988
in_data[127:112]   16    267.228      270.828
out_data[127:112]  16    271.068      274.668
in_data[143:128]   16    274.908      278.508
out_data[143:128]  16    278.748      282.348
in_data[159:144]   16    282.588      286.188
out_data[159:144]  16    286.428      290.028
in_data[175:160]   16    290.268      293.868
out_data[175:160]  16    294.108      297.708
in_data[191:176]   16    297.948      301.548
out_data[191:176]  16    301.788      305.388
in_data[207:192]   16    305.628      309.228
out_data[207:192]  16    309.468      313.068
in_data[223:208]   16    313.308      316.908
out_data[223:208]  16    317.148      320.748
in_data[239:224]   16    320.988      324.588
out_data[239:224]  16    324.828      328.428
in_data[255:240]   16    328.668      332.268
out_data[255:240]  16    332.508      336.108
=================  ====  ===========  ===========

Power grid
----------

One supply pair (``VDD``, ``VSS``) covers the slice, with its pins on M9. The
tiles' supply straps run along M6 and the SRAMs' along M4. The core grid's M5
straps cross the SRAMs and join their M4 straps, and its M7 straps cross the
tiles and join their M6 straps. M8 and M9 carry power only.

=====  =========  ======  =======  =======  ===============================
Layer  Direction  Width   Spacing  Pitch    Role
=====  =========  ======  =======  =======  ===============================
M1     along row  0.018   .        0.54     cell rails
M2     along row  0.018   .        0.54     cell rails
M5     vertical   0.120   0.072    5.4      cells, joins the SRAMs on M4
M6     along row  0.288   0.096    5.4      cells
M7     vertical   0.544   0.192    21.6     joins the tiles on M6
M8     along row  1.600   1.000    21.6     mesh
M9     vertical   1.600   1.000    21.6     mesh and pins
=====  =========  ======  =======  =======  ===============================

The vias from M6 to M7 use a cut pitch of 0.078 um and those from M8 to M9
0.114 um, because the default arrays break the cut spacing rules there. The
platform gives M8 and M9 no resistance, so any grid analysis must first set
8.4e-3 and 8.9e-3 ohm a square on them. With that set, the grid connects
every cell and macro to both nets.

Placement
---------

Placement runs at the slow corner (SS, 0.63 V, 100 C) with the synthesis
netlist, the project's constraints and an ideal clock. Global placement is
timing- and routability-driven at a target density of 0.40. The design is
buffered and repaired for slew and load, legalized, and then repaired for
setup and hold once more after detailed placement.

==============================  ===========  ========================
Step                            Worst slack  Other figures
==============================  ===========  ========================
global placement                -115.6 ps    overflow 0.080
repair of slew and load         +2.9 ps      1,040 buffers, 853 resized
detailed placement              +4.9 ps      max. displacement 90.8 um
timing repair after placement   +90.6 ps     hold +10.8 ps, TNS 0
==============================  ===========  ========================

A trial global route of the placed design (M2 to M7, 25% of each layer held
back) uses 11.6% of the tracks, with one gcell over by one track in the
spine. The worst setup path then runs in the spine, from the input stage's
tag register to the frame sequencer.

The tile's timing view is a stand-in with a setup time of 35 ps (45 ps on the
read-data pins) and a clock-to-output delay of 70 ps, so paths into and out of
the tiles are only estimates until the tile's own views exist.

Build
-----

``make top-floorplan`` generates the floorplan and pin plan from the tile and
SRAM abstracts and runs the floorplan, macro placement, tap cells and power
grid. ``make top-place`` places the cells, writes the placed DEF
(``build/grebe_bf/place/grebe_bf.def``) with a report of area, slack, grid and
congestion, checks the floorplan in the DEF and draws the figure above. The
check fails when a tile pair is not mirrored or its tiles stand more than
10 um apart, when an SRAM does not face its tile or leaves the tile's height,
or when a port is missing, off the south edge or out of order. While the
tile's abstract is missing, a stand-in of the planned size is made with the
pins of the interface specification (Grebe-BF interface, section Tile ports),
its read-data pins grouped at the middle of the west edge.

Open items
----------

- The clock tree, detailed routing and flat timing with the tile's own views
  are not yet run.
- The scan chains are not stitched, so the scan ports are placed but unused.
- The via cut pitches of the grid are taken from the platform's known rules
  and are not yet checked by a DRC run.
