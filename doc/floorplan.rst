Grebe-BF floorplan
==================

The slice ``grebe_bf`` is a rectangle of 496.368 x 310.230 um (aspect 1.600)
with every port on its south edge. The eight tiles stand in two rows of four,
as mirrored pairs on either side of a central spine. Each tile has its SRAM
pair beside its outer edge, and the spine holds the top's own logic (input
stage, frame sequencer, injector, sum tree and output FIFO). The north row is
the south row flipped about the x axis, so the south row's tiles face a south
strip with their bus pins and the north row's tiles face a north strip. Only a
narrow row channel lies between the rows.

.. figure:: pictures/grebe_bf_placed.png
   :width: 100%

   Placed slice, with the cell density shown over the macros and pockets.
   North is up.

Outline
-------

Sizes are in micrometres. The die is set by the rows and the strips along
them, and its width by the aspect ratio of 1.6. The spine takes the width
that the tile columns leave.

====================  ==================  ===================================
Item                  Size                Derivation
====================  ==================  ===================================
tile                  47.088 x 136.080    tile abstract
SRAM                  33.250 x 46.800     SRAM abstract
tile channel          4.344               plain channel, at most 10
SRAM to tile gap      10.800              read-wire fan-out, see `SRAM pairs`_
south strip           10.056              widest strip cut, see `Routing cuts`_
row channel           7.896               widest channel cut, at most 10
north strip           17.958              widest strip cut
spine                 120.204             pin field of 115.2 and margin
core margin           1.080               every side, core of 152,251 um2
die                   496.368 x 310.230   aspect 1.600
====================  ==================  ===================================

The macros take 76,159 um2 and the synthesis netlist 3,151 um2 (14,408
cells, every flop counted as its scan twin), 52.1% of the core. The 13,481 tap
cells add 393 um2, for a starting utilization of 52.3%.

Tiles
-----

The tiles of a pair face each other. The east tile of each pair is the west
tile flipped about the y axis, so both put their read-data pins on the outer
edge. The north row is the south row flipped about the x axis (``MX`` and
``R180``), so its bus pins, on the tile's own south edge, face the north
strip. Both rows have the same x positions.

==========  ===========  =====  =======  =======
Tile        Orientation  Row    x        y
==========  ===========  =====  =======  =======
u_tile0     R0           south  45.552   11.136
u_tile1     MY           south  96.984   11.136
u_tile2     R0           south  352.320  11.136
u_tile3     MY           south  403.752  11.136
u_tile4     MX           north  45.552   155.112
u_tile5     R180         north  96.984   155.112
u_tile6     MX           north  352.320  155.112
u_tile7     R180         north  403.752  155.112
==========  ===========  =====  =======  =======

The channel between the tiles of a pair carries no wires along the row and has
no placement rows, so no cell is legalized into it.

SRAM pairs
----------

The two SRAMs of tile n (``u_portN/u_sram_even/u_macro`` and
``u_portN/u_sram_odd/u_macro``) stack in one column beside the tile's outer
edge, with their pin edge (M4, the whole left edge of the SRAM) facing the
tile. West of an unmirrored tile the SRAMs are mirrored about the y axis, east
of a mirrored tile they are not. The north pairs are the south pairs flipped
about the x axis, like their tiles.

The stacking is chosen by the read wires. For every order of the pair and
every vertical flip of each SRAM, the SRAM pins are set level with the tile's
read-data pins where the two groups can match, else the pair is centred on the
tile, and the choice with the fewest read wires overlapping at one height is
kept. With the present tile abstract the odd SRAM lies next to the tile's pin
edge (tile y + 21.264 in the south row) and the even SRAM beyond it, 0.576 um
(twelve M4 tracks) apart. Abutted or one track apart, their M4 edges break the
spacing rule. The pockets between the pair and the strips are about 21 um
tall.

The tile spreads its read-data pins along its whole west edge (``rd_data_odd``
from 1.16 to 130.67 um, ``rd_data_even`` from 5.39 to 134.84 um), because each
lane's bit-sliced column is aligned with its read-data pins. Each SRAM gathers
its 256 read pins in 12.3 um, so the 512 read wires of a pair fan out in the
gap, and 256 of them overlap at the worst height. At 48.6 vertical tracks a
micrometre on M3 and M5, half of them usable, that sets the gap to 10.8 um.

Pockets
-------

The memory-port and write-data registers of pair n (cells named ``u_portN/*``)
are placed in a region over the pair's column, from the SRAM's outer edge to
the tile and over the tile's height. The cells that join them to the SRAMs and
to each other on nets of three pins or fewer (the inverters behind QN outputs,
the address multiplexers) go into the same region. Without them the placer
pulls that glue into the spine, and the wires cross the tile along the row,
where no layer is free. Each pocket holds 273 register and about 290 glue
cells.

The write-bus registers of the input stage (``u_input/write_*``, 268 cells)
are placed in a region of the spine from 43.2 um below the north strip to the
die's north edge. From there the copies for the outer north pairs run along
the north strip, those for the inner pairs enter their pockets from the
spine, and those for the outer south pairs run down the columns over the
north pairs' SRAMs or along the row channel. With the region at the mouth of
the row channel, the copies for both outer pairs of each side ran along the
row channel and overflowed 50 of its gcells at the east end.

The region was tried again in the bus trials (the run record Bus repeaters:
estimates, placement and strength), with the estimates of `Wire estimates`_
and the sum tree's region described below, in the middle of the spine, level
with the row channel, and at its south end above the sample registers. The
middle shortens the bus,
since no pair is then more than half the die's height away, but it brings
back the row channel's overflow. The south end gains nothing, because the
copies for the north pairs then run the die's height. The region therefore
stays in the north. Figures are at global routing, with setup at SS on the
global routes.

==================  =========  ========  =========  =================  =========
Write-bus region    Repeaters  Guides    Setup      Overflow (trial)   Overflow
==================  =========  ========  =========  =================  =========
north (b13)         2,835      278.0 mm  +46.6 ps   4 gcells           280 edges
middle (b14)        2,198      231.8 mm  +37.0 ps   400 gcells         1,505 edges
south end           2,839      279.9 mm  +67.8 ps   3 gcells           297 edges
==================  =========  ========  =========  =================  =========

Repeaters counts the cells added on the bus's nets (hold buffers apart), and
guides the global router's guides of those nets. The trial overflow is that
of the trial global route after placement, and the last column counts the
gcell edges over capacity after the global router's last iteration. In the
middle, the overflow lay in the row channel at its east end (x 433 to 450 um),
as before.

The sum tree has no region. In the bus trials its input registers
(``u_sum.data_in``, ``u_sum.valid_in``), carry-save adders and registers
(``u_sum.sum_q``, ``u_sum.carry_q``), 2,487 cells of 634 um2, were placed in a
region of 60.0 x 21.1 um (density 0.5) centred on the spine, 2 um above the
south strip. After placement, slack rose from +36.0 to +70.9 ps and the
trial global route overflowed 4 gcells instead of 46, but the partials'
repeaters fell only from 3,030 to 2,984, since their wire stays about 300 um
a bit. With the repair against coupling of `Repair and routing`_ the region
failed the crosstalk check (-5.5 ps of setup with coupling with the
estimates, -5.9 ps without them), so it was dropped.

The regions serve global placement only. They are removed before the clock
tree, because the detailed placer keeps every cell outside a group out of its
region, which pushed the tree's leaf buffers out of the pockets (145 ps of
clock slew at the pocket registers) and the SRAM clock buffers 36 to 46 um
from their pins.

Routing cuts
------------

The top routes signals on M2 to M7. A tile blocks M1 to M6, so over a tile
only M7 is free, and it runs north to south. Wires along a row therefore run
only in the strips, in the row channel and in the spine. The south row's tiles
face the south strip with their bus pins, and the north row's tiles face the
north strip. The write bus (268 bits, broadcast to every pair) is counted in
the north strip for the outer north pairs and in the row channel for the outer
south pairs, which may also take it down their columns. The pairs beside the
spine take it straight from the spine. The read loop closes within each
tile's column, so no read wire crosses a cut. The ring runs from the injector
through ``u_tile0`` to ``u_tile3``, crosses the spine to ``u_tile7``, and
returns through ``u_tile4``, which sends back only its valid bit.

Each cut is a north-south line, either between the tiles of a pair or at the
inner tile's edge next to the spine. Every wire to a tile pin inside the span
of a tile crosses the cut at that tile's edge. Tile control is the
sequencer's seven bits, reset, scan enable and four scan chains in and out,
17 wires a tile. Port is the reset and read strobe of the outer pair.

============  ============  =======  =======  ====  =====  ====  =====  ======  ======  =====
Strip         Cut           Partial  Control  Ring  Write  Port  Wires  Needed  Height  Share
============  ============  =======  =======  ====  =====  ====  =====  ======  ======  =====
south strip   T0 to T1      121      17       66    0      0     204    5.95    10.06   32.5%
south strip   T1 to spine   242      34       66    0      0     342    9.97    10.06   54.5%
south strip   spine to T2   242      34       66    0      0     342    9.97    10.06   54.5%
south strip   T2 to T3      121      17       66    0      0     204    5.95    10.06   32.5%
row channel   T0 to T1      0        0        0     268    2     270    7.87    7.90    54.8%
row channel   T1 to spine   0        0        0     268    2     270    7.87    7.90    54.8%
row channel   spine to T2   0        0        0     268    2     270    7.87    7.90    54.8%
row channel   T2 to T3      0        0        0     268    2     270    7.87    7.90    54.8%
north strip   T4 to T5      121      17       34    268    2     442    12.88   17.96   39.5%
north strip   T5 to spine   242      34       34    268    2     580    16.90   17.96   51.8%
north strip   spine to T6   242      34       66    268    2     612    17.84   17.96   54.6%
north strip   T6 to T7      121      17       66    268    2     474    13.81   17.96   42.3%
============  ============  =======  =======  ====  =====  ====  =====  ======  ======  =====

The tracks along a row are those of M2 (seven in a 0.27 um cell row, 25.9 a
micrometre), M4 (20.8) and M6 (15.6), 62.3 a micrometre. The strips carry no
cells but the port registers, so 55% of them are taken as usable, 34.3 wires
a micrometre. Needed is the widest cut over that figure, and the height that
the rows leave (35.9 um) is shared among the strips in proportion to it.
Share is the cut's wires over all the tracks of its strip.

The spine is set by the pin field, 601 pins at 0.192 um (115.2 um). Across it,
M3, M5 and M7 give 64.2 vertical tracks a micrometre, about 7,700 in all,
against fewer than 1,500 wires that pass between the strips and the row
channel.

Pins
----

Every port is on the south edge, on M5, 0.024 x 0.192 um, 0.192 um (four
tracks) apart, in one field centred on the spine. The order is the hub's,
west to east: the control and scan ports first, then lane 0 to lane 15, each
input lane beside its output lane. Within a bus, bit 0 is to the west. The
port registers sit in the strip under the field, so no lane runs along the
strip past the spine's mouths.

=================  ====  ===========  ===========
Port               Pins  West x (um)  East x (um)
=================  ====  ===========  ===========
in_tag             11    190.572      192.492
in_valid           1     192.684      192.684
in_ready           1     192.876      192.876
in_error           1     193.068      193.068
out_valid          1     193.260      193.260
out_ready          1     193.452      193.452
out_line           6     193.644      194.604
clk                1     194.796      194.796
rst_n              1     194.988      194.988
scan_en            1     195.180      195.180
scan_in            32    195.372      201.324
scan_out           32    201.516      207.468
in_data[15:0]      16    207.660      210.540
out_data[15:0]     16    210.732      213.612
in_data[31:16]     16    213.804      216.684
out_data[31:16]    16    216.876      219.756
in_data[47:32]     16    219.948      222.828
out_data[47:32]    16    223.020      225.900
in_data[63:48]     16    226.092      228.972
out_data[63:48]    16    229.164      232.044
in_data[79:64]     16    232.236      235.116
out_data[79:64]    16    235.308      238.188
in_data[95:80]     16    238.380      241.260
out_data[95:80]    16    241.452      244.332
in_data[111:96]    16    244.524      247.404
out_data[111:96]   16    247.596      250.476
in_data[127:112]   16    250.668      253.548
out_data[127:112]  16    253.740      256.620
in_data[143:128]   16    256.812      259.692
out_data[143:128]  16    259.884      262.764
in_data[159:144]   16    262.956      265.836
out_data[159:144]  16    266.028      268.908
in_data[175:160]   16    269.100      271.980
out_data[175:160]  16    272.172      275.052
in_data[191:176]   16    275.244      278.124
out_data[191:176]  16    278.316      281.196
in_data[207:192]   16    281.388      284.268
out_data[207:192]  16    284.460      287.340
in_data[223:208]   16    287.532      290.412
out_data[223:208]  16    290.604      293.484
in_data[239:224]   16    293.676      296.556
out_data[239:224]  16    296.748      299.628
in_data[255:240]   16    299.820      302.700
out_data[255:240]  16    302.892      305.772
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
every cell and macro to both nets. The tiles' grid has a halo of 0.2 um, which
keeps the core's M6 straps clear of the tiles' own, since a strap that ended
on a tile's corner broke the spacing rule.

Placement
---------

Placement runs at both corners (SS, 0.63 V, 100 C and FF) with the synthesis
netlist, the project's constraints and an ideal clock. The rows are tapped
with the RVT tap cell, the one that the tiles use, so that a check of the
merged layout that knows only the top's cells still finds the tiles' taps.
The top's 6,868 flops are swapped to their scan twins (``SDFH``) after the
floorplan, and the scan segments are stitched after a first, plain global
placement, as `Scan`_ describes. Global placement is then timing- and
routability-driven at a target density of 0.40. The scan enable tree is built
after it, and the design is buffered and repaired for slew and load, legalized,
and then repaired for setup and hold once more after detailed placement.

The cell counts, utilization, slack, congestion and clock figures of this
document come from the build of release 1.1 at revision f44044d, from its
stage reports and its final layout, unless a trial is named; the release
revision 4c22f1f rebuilds that layout byte for byte. The hold trial
brought in the scan order of `Scan`_, the delay cells of `Repair and
routing`_ and the SRAM lead of 110 ps, before the repair against coupling.
The bus trials are those of the run record Bus repeaters: estimates,
placement and strength. The placement report
(``build/grebe_bf/place/report.txt``) gives:

==============================  ===========  ==========================================
Step                            Worst slack  Other figures
==============================  ===========  ==========================================
timing repair after placement   -122.3 ps    TNS -792.1 ps, hold +14.2 ps
trial global route              .            37 gcells over
placed cells                    .            39,003 cells, 4,291 um2, utilization 52.8%
==============================  ===========  ==========================================

The trial global route takes M2 to M7 with 25% of each layer held back. With
the estimates of `Wire estimates`_, setup fails under the ideal clock on the
write bus, from ``u_input.write_data[25]`` to ``u_port4.data_q[25]`` through
eleven inverters and buffers, most of them INVx1 and INVx2. Setup is repaired
again at the clock-tree stage and after global routing (see `Repair and
routing`_). The floorplan check measures the synthesis netlist with its scan
flops and the macros, the 52.1% of `Outline`_, against a band of 2 points
around 52%, and passes on both the placed and the final DEF.

Wire estimates
--------------

Placement, repair and the clock tree estimate wires from the platform's
extraction rules, the rules that also extract the routed top (the
place-and-route tool's own settings in the tools folder). For tools without
rules, ``flow/top/wire_rc.tcl`` gives values fitted to the extraction of the
routed top. Layer resistance comes from a fit of each net's extracted
resistance to its routed length on each layer and its vias, which matches
every net over 20 um to within 0.2% in the median. Capacitance comes from the
same fit without vias, so the vias and pin access are counted into the
length. Placement estimates take one value for every signal wire, 25.0 ohm
and 0.170 fF a micrometre, fitted to the delays of the long write-bus,
partial and SRAM nets. The platform's own value (32.3 ohm and 0.173 fF) has
more than twice the RC product of the extracted M5 to M7 wires.

=====  ===========  ===========
Layer  ohm per um   fF per um
=====  ===========  ===========
M2     29.7         0.228
M3     31.3         0.145
M4     17.9         0.171
M5     18.9         0.176
M6     12.0         0.149
M7     12.6         0.173
=====  ===========  ===========

``make top-estimates`` takes the 12 longest nets (half perimeter) of the
write bus, of the partial buses and of the SRAM inputs in the final layout,
and gives each one's wire delay from the driver pin to its latest load and
its load, from the placement estimate, from the global-route estimate and
from the extracted wires, at SS with the net derates at 1. It writes
``build/grebe_bf/estimates/estimates.rpt``. The medians of estimate over
extraction on the 36 nets are:

===========================  ==============  =======  =======  =======  =======
Layout                       Wire values     P delay  G delay  P load   G load
===========================  ==============  =======  =======  =======  =======
release 1.0                  platform        1.33     1.09     0.99     1.03
release 1.0                  fitted          1.04     1.07     0.97     1.02
release 1.0                  rules           1.04     0.95     1.02     0.98
release 1.1                  rules (flow)    1.21     0.94     1.02     0.99
===========================  ==============  =======  =======  =======  =======

P is the placement estimate and G the global-route estimate. The rows of
release 1.0 were measured in the bus trials on the released layout. The
partials run over the tiles on M7, where they have few neighbours, so the
placement estimate gives them the largest ratio with any values (1.69 of the
extracted delay in release 1.1, against 1.21 for the write bus and 0.81 for
the SRAM inputs).

Scan
----

Each of the 32 chains starts at its port ``scan_in[k]``, runs through a segment
of 214 or 215 top flops and enters ``u_tileN/scan_in[k mod 4]`` with N the
integer part of k/4. The tile's own chain of 1,110 or 1,111 flops then ends on
``scan_out[k]``. Every chain inverts once per flop, because the scan flops have
only ``QN``.

=======  ========  ====================  ==========================
Tile     Chains    Top segments          Whole chains
=======  ========  ====================  ==========================
u_tile0   0 to 3   214, 215, 214, 215    1,324, 1,326, 1,324, 1,326
u_tile1   4 to 7   214, 215, 215, 215    1,324, 1,326, 1,325, 1,326
u_tile2   8 to 11  214, 215, 214, 215    1,324, 1,326, 1,324, 1,326
u_tile3  12 to 15  214, 215, 215, 215    1,324, 1,326, 1,325, 1,326
u_tile4  16 to 19  214, 215, 214, 215    1,324, 1,326, 1,324, 1,326
u_tile5  20 to 23  214, 215, 215, 215    1,324, 1,326, 1,325, 1,326
u_tile6  24 to 27  214, 215, 214, 215    1,324, 1,326, 1,324, 1,326
u_tile7  28 to 31  214, 215, 215, 215    1,324, 1,326, 1,325, 1,326
=======  ========  ====================  ==========================

The segments are taken by location after the first global placement. Each tile
takes an eighth of the top's flops, those whose detour on the way from the
tile's four scan ports to its four scan pins is least. Flops are first given
to the tile with the least detour while it has room, and then exchanged
between every two tiles as long as an exchange of two flops shortens their
detours in sum.
Within a tile the flops are ordered by their progress from the ports to the
pins, in bands of 32 flops. Each band is cut across its wider side into four
lanes, one for each chain, and the lanes run back and forth from band to band.
The first flop of each chain lies near its port and the last near its tile
pin, so neither the port nor the tile pin sees a long wire in function. After
the first placement the chains hold 47.6 mm of scan wire, with no hop over
330 um.

The order by location ignores the clock tree, which does not yet exist. In the
layout of release 1.0, only 3,214 of the 6,836 hops between top flops joined
two flops of one clock leaf. At every other hop the launch and capture clocks
part above the leaves, where their arrivals differ by up to 23 ps and the 5%
derates act on the unshared clock paths. After the setup repair of the tree
stage, the hops within one leaf kept at least 14 ps of hold slack at FF, and
2,139 of the 3,617 hops across leaves had less than the 10 ps margin, down to
-33.8 ps. Repair paid for them with 3,310 hold buffers by the final layout.
The segments are therefore ordered again once the tree is built and before
its repair. Each segment keeps its flops, its port and its tile pin. The
flops are grouped by their clock path from the root, the branches of each
tree node are taken in the order of their mean place in the segment as
stitched, and the flops of one leaf follow each other by nearest neighbour,
the one nearest the tile pin last. The buffers and inverter pairs that served
only the old hops are removed.

The clock-tree stage of the release 1.1 build reports the order before and
after (``build/grebe_bf/cts/cts.log``), and ``make top-added-cells`` counts
the hold cells of the scan segments in the final layouts of both releases.

=========================================  ================  ==================
Figure                                     Stitched          Ordered by the tree
=========================================  ================  ==================
hops within one clock leaf                 3,263 of 6,836    5,557 of 6,836
scan wire at the tree stage (Manhattan)    56.4 mm           58.5 mm
longest hop                                398.1 um          414.1 um
buffers of the old hops, removed           359               0
hold cells on scan segments, final         3,310 (1.0)       283 (1.1)
=========================================  ================  ==================

The chains keep the lengths, ports and tile segments of the first table of
this section, and ``make scan-shift-top`` passed on the final layout of the
hold trial.

The enable reaches 6,898 pins (6,868 scan flops, 22 clock gates and the eight
tiles' ``scan_en``). The buffers that placement puts on it are removed, because
repair strung them up to 29 deep, and a tree is built in their place. The pins
are cut into clusters of at most 32 pins and 40 um of half perimeter, each
under a ``BUFx4``, and those buffers are grouped by eight under further levels
until the port drives eight or fewer. The leaves are kept from later repair.
An inverter on the enable is kept and counts as a pin. Inverters that
placement puts on the enable already carry most of its pins. In the clean
sign-off run of release 1.0 the script removed 5 buffers and built 16 in two
levels over the 46 pins left, and in the release 1.1 build 3 pins were left
and no buffer was built. The rest of the enable's cells in `Cells added to
the top`_ come from repair.

Clock tree
----------

The tree is built for the top's 6,868 registers and the eight tile clock pins
from BUFx12 cells, with clock wires estimated as `Wire estimates`_ describes
(on M5 for tools without extraction rules) and the leaves aimed at a slew of
70 ps at SS. The tile's timing views give its own insertion as the mean
arrival at its registers (167.5 ps at SS, 125.9 ps at TT, 102.2 ps at FF), so a
tile clock pin is clocked that much ahead of the top's registers. Port delays
are taken off while the tree is built and read again after it, because they
count from the mean clock arrival.

Every clock net of both levels, the leaves and the nets of the hung SRAM and
tile clock buffers included, is routed with the tree builder's non-default
rule (the default width at twice the spacing), which is set on each net once
the tree stands (``flow/common/clock_ndr.tcl``), because the builder gives it
only to the levels above the leaves. The tile has 133 clock nets and the top
471. The scan outputs of the upper tiles, which run the die's height to their
ports on the south edge, are routed with the same rule from the port back
through its repeaters to the tile pin (``flow/top/scan_out_ndr.tcl``).

The SRAM clock pins are taken off the clock net before the tree is built, since
the tree builder would put them on a tree of their own, far ahead of their
registers. Afterwards each SRAM pair gets a BUFx12 in the gap next to its clock
pins, fed from the tree net whose arrival puts the pins 110 ps (at SS) ahead of
the median arrival at the pair's memory-port registers. A tile clock pin that
lands more than 15 ps off the top's mean is hung the same way. The tap is
chosen by measurement among the six nearest candidates within 120 um. The
arrivals of the tree nets come in steps, which sets the spread of the leads.
Where no candidate lands within 20 ps, the search goes on at twice the reach.
The search runs twice over all hung buffers, because a buffer on its first
guess can load a leaf net with a long wire and move the registers on it, and
with them the targets of the others.

The lead is set by hold at both ends. The SRAM inputs need 50 ps of hold at
every corner, which the lead gives them without buffers, and the read data
must not race into the tiles, which bounds the lead from above (the band of
the verification document, section SRAM clock and gate-level simulation, 0 to
154 ps at SS and 30 to 156 ps at FF on the layout of release 1.2). FF sets
the lower end, where the cells are fast and the hold time is not. In the hold
trial the lead was swept at the clock-tree stage, with the rest of the flow as
it was before the scan order and the delay cells. The leads are those of the stage report after the
tree's repair, and the hold buffers are those that its repair put on the SRAM
inputs and on the read data.

=======  ==============  =============  ===========  =========  ==========  ========
Lead     Leads, SS       Leads, FF      SRAM inputs  Read data  Setup, SS   Hold, FF
=======  ==============  =============  ===========  =========  ==========  ========
80 ps    60.5 to 91.2    10.3 to 43.9   2,355        0          +16.1 ps    +10.0 ps
100 ps   78.0 to 106.9   35.8 to 56.3   897          0          +26.2 ps    +10.0 ps
110 ps   76.5 to 127.8   31.9 to 66.8   613          0          +26.6 ps    +10.0 ps
120 ps   72.4 to 131.4   31.7 to 67.4   625          0          +21.3 ps    +10.0 ps
135 ps   100.9 to 173.6  45.6 to 88.9   14           819        +13.2 ps    +10.0 ps
=======  ==============  =============  ===========  =========  ==========  ========

The taps land up to 50 ps from their target, because the tree's arrivals come
in steps and an early tap must lie within reach. At 135 ps one pair already
leads by 174 ps, and repair pads the read data into its tile instead. Global
routing then moves the leads by up to 40 ps more. With all of its changes in
place, the hold trial's global-route stage gave leads up to 151.5 ps at SS
with 120 ps and put 450 hold buffers on the read data, against 140.6 ps and
none with 110 ps. The lead is therefore 110 ps. In that trial the pair of
``u_port7`` stayed at about 80 ps at SS (40 ps at FF) whatever the setting,
since no tap within twice the reach arrived early enough. In the final layout
of release 1.1 the pairs lead by 102.9 to 117.7 ps at SS and by 52.9 to
72.4 ps at FF. In the layout of release 1.2 they lead by 110.8 to 134.5 ps at
SS and by 59.7 to 78.2 ps at FF. The highest of these lies 19.5 ps under the
upper end at SS, where the tile's read-data budget asks for a margin of 25 ps
(constraints document, section Read data).

The arrivals of the final layout of release 1.1, routed and extracted, come
from the clock arrivals of the top's stage report after the repair round
(``build/grebe_bf/eco/stage.rpt``):

===========================================  ===================  ===================  ===================
Figure                                       SS                   TT                   FF
===========================================  ===================  ===================  ===================
top's registers, mean (range)                444.1 (421.9-468.7)  334.0 (317.6-359.2)  271.7 (258.7-296.9)
SRAM lead over its memory-port registers     102.9 to 117.7       70.7 to 88.9         52.9 to 72.4
tile clock pins                              257.0 to 297.6       198.6 to 226.6       165.2 to 186.4
tile registers against the top's mean        -19.6 to +21.1       -9.5 to +18.5        -4.4 to +16.8
port registers, farthest from the mean       14.8                 11.4                 10.5
worst clock slew at a register               37.3                 .                    .
===========================================  ===================  ===================  ===================

Times are in picoseconds. An SRAM's lead is the mean arrival at its pair's
memory-port registers less the arrival at its clock pin, the measure that
``make sram-lead`` checks (the verification document, section SRAM clock and
gate-level simulation). The tile registers are the tile clock pin's arrival
plus the tile's own insertion. The port registers are the 836 registers on
port paths, and their figure is the stage report's, at each corner. The
earlier taps of the 110 ps lead are nets higher in the tree, and the wires to
their hung buffers slow the registers below them, so the registers spread
over 46.8 ps at SS, where they spread over 32.9 ps in release 1.0 with the
lead of 80 ps. The taps of ``u_port0`` and ``u_port4`` share
``clknet_4_3_0_clk``. In the hold trial the taps of ``u_port4`` and
``u_port5`` shared a net with 154 um of wire to the farther buffer, whose
input slew was 115 ps at SS. A global-route estimate of that net once gave it
787 ps in a trial with the lead alone, and hold repair then filled the two
pairs' inputs with about 9,000 buffers.

Repair and routing
------------------

Timing is repaired at SS and FF together, after the tree and after global
routing, with margins of 10 ps for setup and hold on the tables. Setup after
global routing is repaired with the coupling terms instead, as described
below. The SRAMs have a typical
view only and keep the constraints' 10% derate at both corners. The
place-and-route tool's own repair against crosstalk, which put repeaters on
every net into or over a macro, is off (see `Cells added to the top`_).
Signals route on M2 to M7, and M8 and M9 carry only the grid. A scripted round
on the routed database extracts the wires, repairs hold and setup where they
fail at either corner, first on the tables and then with the coupling terms,
then slew and capacitance, and reroutes the touched nets. Slew and
capacitance are counted with ``scan_en`` free, because the function mode
holds it by case analysis, which leaves the enable tree without slew in the
timer, while sign-off judges the tree in either mode. Fill cells
close the rows, and the GDS is merged with the tile's own GDS (the SRAMs are
abstract views).

From the clock tree on, hold repair may take the kit's delay cells (HB1xp67 to
HB4xp67) in their RVT flavour, the slowest. The platform bars them together
with every other cell of an ``xp`` size, so the later stages of the top bar
those others by name, and the LVT and SLVT delay cells by flavour. The
place-and-route tool keeps the delay cells for hold repair alone (see the tools
folder). Left free, setup and slew repair resized about 750 repeaters into
HB1xp67 for its small area, and its weak drive slows long nets. One delay cell
stands in for two to four buffers. In the hold trial, on the tree stage of the
flow as it was before the scan order and the new lead, the delay cells alone
took the hold cells from 5,925 (468.6 um2) to 4,096 (265.6 um2). Hold repair
also resizes some port buffers of the sample inputs into delay cells (75 in
the final layout of that trial), which the class of their nets counts.

Setup and hold are also repaired against coupling between wires. Sign-off
timing has no coupling terms, but the crosstalk check times the final layout
with the router's coupling terms and fails on a negative slack (the run
record Crosstalk on the final layouts). Under those terms a long bus whose
bits switch together loses much of its wire delay to its neighbours, so
setup is repaired with them while the wires are still only global routes.
After global routing the flow's own repair (``flow/top/grt_repair.tcl``)
stands in for the stock incremental repair. It repairs slew and load on the
tables, then setup with the coupling terms at a margin of 50 ps, which covers
what the routes add over their estimate, then hold on the tables at the
10 ps margin, each step followed by incremental global routing and
legalization. The round on the routed layout repairs hold and setup on the
tables first. With the coupling terms it then repairs hold where it falls
below 0, at a margin of 3 ps, and setup where it falls below 0, at a margin
of 10 ps. In the release 1.1 build the round found -4.4 ps of setup and
-2.1 ps of hold with coupling, added 757 hold cells and left +10.3 and
+8.7 ps, timed with both corners loaded. The outputs are held to an 80 ps
transition, which the constraints document gives under Top ports.

==========================  =========  ========  ==========  ================================================
Stage                       Setup, SS  Hold, FF  Hold cells  Other
==========================  =========  ========  ==========  ================================================
clock tree and repair       -42.4 ps   +9.9 ps   867         24,752 cells, SLVT 1.2%
global route and repair     +86.3 ps   +10.7 ps  2,074       26,059 cells, SLVT 11.6%, 48 gcell edges over
detailed route, extracted   +101.7 ps  +10.3 ps  2,074       no router violations
round on the routed layout  +101.7 ps  +11.0 ps  2,831       10 pins over the slew limit to 0, 1,385 nets
                                                             routed again
==========================  =========  ========  ==========  ================================================

The figures come from the stage reports (``build/grebe_bf/STAGE/stage.rpt``),
which time the first two rows on estimated wires and the last two on the
extracted wires. Hold cells counts every hold cell of the layout at that
stage. The tree stage's report finds its worst path on a partial bus, from
``u_tile4/part_data[63]`` to ``u_sum.data_in[543]`` through six INVx1 and
INVx2 repeaters, where the flow's own repair of that stage ended at +86.0 ps
of setup and +10.0 ps of hold on its estimate (``build/grebe_bf/cts/cts.log``).
The two sessions estimate the repair's own nets apart. The first repeater's
net, ``net9895``, runs 76 um between the same two pins in both; the tree
stage's session, at the end of its repair, estimated 8.39 fF of wire on it
and the path at +163.9 ps, and a new session on the saved database estimates
16.78 fF by the extraction rules (13.56 fF with the top's own wire values)
and the path at -42.4 ps, with two corners loaded as with three. Re-reading
the rules in the new session changes nothing, so what the repair's session
estimated its new nets from is not kept in the database. The tree stage's
report therefore reads the repair's nets as a fresh session does. Global
routing, which routes them, ended at +86.3 ps. At global route, repair added
12 buffers for slew and load, inserted 422 and removed 334 for setup with the
coupling terms and resized 5,696 cells, 2,793 of them to another threshold
voltage, which took the SLVT share from 1.2% to 11.6%. It then added 1,207
hold cells. In the final layout the worst setup path at SS runs from
``u_sum.sum_q[2][5]`` to ``u_sum.beat_q[41]`` (+101.7 ps). Setup is
+213.7 ps at TT and +262.8 ps at FF, and hold +33.6 ps at SS, +18.7 ps at TT
and +11.0 ps at FF. The final layout has 26,817 cells (taps and fill left out) at
a utilization of 53.0%, with 2,831 hold cells, and 11.3% of the cells are
SLVT. The sample ports, the scanline path and the write bus take most of the
hold cells (see `Cells added to the top`_).

Cells added to the top
----------------------

The synthesis netlist of the top holds 14,408 standard cells. The final layout
holds 26,817 (taps and fill left out), of which 14,187 keep their synthesis
names and 12,630 were added by the flow. The other 221 synthesis cells were
rebuilt by timing repair. Each added cell is classed by the nets it serves.
Its output is traced forward through buffers, inverters and unnamed logic to
the registers, macro pins and ports that it reaches, and its input back to the
named register, tile pin or port that drives it. Names decide first
(``hold*``, the clock tree's ``clkbuf*`` and hung buffers, ``scan_enable_*``),
then the classes are tried in the order of the table.

========================  ======  =======  =====  ================================  ======================================
Class                     Cells   Area     Wire   Longest tree                      Cause
                                  (um2)    (mm)
========================  ======  =======  =====  ================================  ======================================
clock tree                439     102.4    23.7   ``clk``, 11.49 mm                 6,876 sinks at 70 ps leaf slew
scan enable               459     37.8     15.9   ``scan_en``, 16.02 mm             6,898 pins over the whole die
scan segments             351     28.6     22.3   ``u_input.write_data[239]``       north scan outputs cross the die
                                                  segment, 763 um
hold                      2,831   182.2    1.3    ``u_input.write_data[32]``,       sample ports, scanline, write bus
                                                  1.24 mm
write-bus broadcast       2,858   202.7    219.0  ``u_input.write_data[32]``,       wire across the die, delay under
                                                  1.24 mm                           coupling
partial buses             3,216   193.3    223.2  ``u_tile4/part_data[95]``, 518    spread placement, delay under
                                                  um                                coupling
sample input              825     48.7     37.6   ``u_input.skid_valid``, 687 um    pin field to the north region
scanline output           405     42.2     5.8    the FIFO read select, 724 um      port buffers, FIFO read select
SRAM address and control  261     15.0     11.4   an address gate (``_27725_``),    restructured decodes to the pockets
                                                  538 um
other                     985     57.3     45.8   a NOR2 (``_25135_``), 1.16 mm     ring, sum-tree adders, resets
total                     12,630  910.1    606.0  .                                 .
========================  ======  =======  =====  ================================  ======================================

Wire is the routed wire of the nets that the class drives. The longest tree is
the synthesis net with the most routed wire once the wire of every buffer on
it is added, named by its driver. Of the hold cells, 910 lie behind the sample
ports (minimum input delay 0), 906 on the scanline path, 440 on the write bus,
283 on scan segments, 129 on SRAM address, data and control pins, 9 on the
partial buses and 154 elsewhere. Other holds the sum tree's adders and their
repeaters (341), the configuration ring (about 460), the sequencer's inputs
and tile controls (about 120), the resets (about 30) and 24 tie cells on the
tile identifiers. The figures come from ``make top-added-cells`` on the final
layout of the top, which writes ``build/grebe_bf/added_cells/added_cells.rpt``.

One class was an error. An earlier layout held 59,476 cells, 45,124 of them
added: 8,067 on the write bus, 10,882 on the partial buses and 12,576 on the
SRAM address and control nets. The place-and-route tool's repair against
crosstalk (see the tools folder) had put repeaters on every net that enters or
crosses a macro, about 7,200 nets, and sharpened their edges to near 70 ps,
far under the Liberty limits. Sign-off sets no crosstalk limit that they serve,
and the routed nets meet their slew and capacitance limits without them, so
that repair is now off. The same floorplan, placement and repair
then gave 18,421 added cells (1,442.9 um2 against 4,137.8), setup +74.2 ps
and hold +7.9 ps after routing. The SRAM nets lost the most (12,576 to 388),
and their hold buffers rose (639 to 2,854), since the SRAM inputs need about
50 ps of hold at every corner and the repeaters no longer supply it. In the
hold trial, the lead of 110 ps, the delay cells and the scan segments in the
order of the clock tree (see `Clock tree`_, `Repair and routing`_ and
`Scan`_) took the hold cells from 7,471 to 1,906 and the added cells from
18,421 (1,442.9 um2) to 12,326 (944.9 um2), with setup at +72.5 ps and hold
at +9.7 ps after routing. Release 1.1, with the repair against coupling of
`Repair and routing`_, holds 2,831 hold cells and 12,630 added cells
(910.1 um2), with more hold cells on the sample ports and the scanline path
than the hold trial (910 and 906 against 439 and 272).

The write bus and the partial buses carry more repeaters than their slew
limits need. Unbuffered, with the M5 to M7 wire RC (14.6 ohm and 0.165 fF a
micrometre), the longest write-bus bits reach 2.5 to 3.0 ns of slew and the
longest partials 0.84 to 0.97 ns, against the Liberty limit of 320 ps. A
buffer drives at most 279 um of M5 to M7 within that limit (180 um with the
platform's estimate), so the write-bus nets need about 730 buffers and the
partials about 330, where they hold 2,858 and 3,216 against targets of 1,100
and 500. Neither the estimates (`Wire estimates`_), nor a placement of the
sum tree or of the write-bus registers (`Pockets`_), nor stronger repeaters
brought them near that. The repeaters are put in by the repair inside the
timing-driven global placement (8,876 cells named ``rebuffer`` in the release
1.0 run) and by setup repair. Under the coupling terms the buses need them
for delay rather than for slew, because a 256-bit bus whose bits all switch
in one cycle loses about 70% of its wire delay to its neighbours. Sized up to
INVx4 or BUFx4 before the clock tree, the repeaters made hold with coupling
fail by 16.6 ps, and with INVx1 and INVx2 kept out of the flow setup failed
by 57.2 ps after placement and hold took 4,600 more buffers. The run record
Bus repeaters: estimates, placement and strength gives the trials. The clock
tree, the scan enable and the hold cells are set by their own targets.

Build
-----

``make top-floorplan`` generates the floorplan and pin plan from the tile and
SRAM abstracts and the synthesis netlist, and runs the floorplan, macro
placement, tap cells and power grid. ``make top-place`` places the cells,
writes the placed DEF (``build/grebe_bf/place/grebe_bf.def``) with a report of
area, slack, grid and congestion, checks the floorplan in the DEF and draws the
figure above. The check fails when the die is off 1.6:1 by more than 1%, when a
tile pair is not mirrored or its tiles stand more than 10 um apart, when a row
does not face its own edge or the rows stand more than 10 um apart, when an
SRAM does not face its tile or leaves the tile's height, or when a port is
missing, off the south edge or out of order. The floorplan script fails when
the starting utilization is more than half a point off 52%.

``make top-cts``, ``top-grt`` and ``top-route`` build the later stages, each
from the saved database of the one before, and ``top-eco`` and ``top-final``
the repair round and the final DEF, GDS, database, netlist and extracted
parasitics under ``build/grebe_bf/final``. ``make views`` writes the hand-off
views into ``build/handoff/``, as the integration notes list them under
Hand-off views. Each stage writes ``stage.rpt`` beside its database,
with slack at SS, TT and FF, the clock arrivals above, the shares of area
and flavours, and the repeaters of the write bus and the partial buses. The
later stages need the tile's timing views.

.. figure:: pictures/grebe_bf_routed.png
   :width: 100%

   Routed slice, wires on M4 to M7. North is up.

Open items
----------

- The write bus and the partial buses hold more repeaters than their
  targets of 1,100 and 500 (see `Cells added to the top`_; the README gives
  each release's counts). Under the coupling terms they need their repeaters
  for delay, and no trial of estimates, placement or repeater strength came
  near the targets.
- The top's repair rounds do not repair clock nets. A leaf that they reroute
  can reach a hung SRAM clock buffer at a slew over the limit and clock that
  SRAM pair late, so a stage after them puts a repeater on each clock pin over
  250 ps of slew at SS (``flow/top/clock_eco.tcl``, the run record Release 1.3
  runs).
- The stage report of the clock-tree stage gives -42.4 ps of setup on a
  partial bus, where the flow's own repair of that stage ended at +86.0 ps on
  its estimate (see `Repair and routing`_). The repair's session estimated the
  nets it built at about half the wire load that a new session on the saved
  database gives them (8.39 against 16.78 fF on a 76 um net); what the
  repair's estimate rests on is not kept in the database and was not found.
  The repair after global routing meets the path.
- In the final layout three tiles' registers land more than 15 ps from the
  top's mean at SS (``u_tile0`` +21.1 ps, ``u_tile6`` +20.0 ps and
  ``u_tile3`` -19.6 ps). The clock pins of ``u_tile0`` and ``u_tile6`` are
  hung on the tree and that of ``u_tile3`` is not, so the arrivals moved after
  the tap search.
- The hung SRAM buffers take long wires off taps high in the tree. No slew
  limit guards the tap search, and in the hold trial the tap shared by
  ``u_port4`` and ``u_port5`` reached 115 ps of input slew at SS.
