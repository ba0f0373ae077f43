Top floorplan: 1.6:1 die, north row flipped
============================================

The floorplan placed before this run had a die of 528.228 x 308.880 um
(aspect 1.71), a spine of 152 um set by a pin field at 0.24 um, and a row
channel of 21.6 um that carried the north row's tile buses and the write bus.
The floorplan check, extended with the aspect ratio, the facing of the north
row and the distance between the rows, fails on that placed layout::

   FAIL die of 528.228 x 308.880 um has an aspect of 1.710, not 1.6
   FAIL u_tile4 (N) does not face the north edge
   FAIL u_tile0 and u_tile4 are 21.600 um apart
   (and the same for the other three north tiles and row pairs)

Changes
-------

The pins moved to a pitch of 0.192 um (four M5 tracks), so the pin field is
115.2 um and the spine 120.2 um. The north row is the south row flipped about
the x axis (``MX`` and ``R180``, SRAM pairs included), so the north tiles'
buses face a new north strip. The die height is the sum of the two rows and
the three strips, each strip sized from its widest cut at 55% of the tracks
along the row, and the width is 1.6 times the height. The SRAM pairs keep
their 10.8 um read-wire gap.

Run 1: write bus at the row channel
-----------------------------------

With the write-bus registers in a region of the spine around the row
channel's mouth, as before, the trial global route overflowed 50 gcells, all
at the east end of the row channel (x 449 to 451 um, y 147 to 152 um, M2 to
M6 along the row). Of the 373 nets there, 119 were write-bus nets to
``u_port3`` and ``u_port7``, 43 of them shared by both pockets after buffering.
The copies for the outer north pairs took the shortest way, along the row
channel, and not the north strip that the cut count gave them.

Run 2: write bus at the north strip
-----------------------------------

The write-bus region was moved to the spine's north end, from 43.2 um below
the north strip to the die's edge. The copies for the outer north pairs then
run along the north strip, and those for the outer south pairs down their
columns over the north pairs' SRAMs (M5 and M7, which the SRAMs leave free).

===========================  ==============  =============  =============
Figure                       Before          Run 1          Run 2
===========================  ==============  =============  =============
die (um)                     528.2 x 308.9   496.4 x 310.2  496.4 x 310.2
aspect                       1.71            1.600          1.600
row channel (um)             21.6            7.9            7.9
starting utilization         47.2% (macros)  52.0%          52.0%
placed utilization           49.6%           53.8%          53.9%
worst setup slack (ps)       +90.6           -168.0         -75.9
total negative slack (ps)    0               -1,593.4       -784.5
worst hold slack (ps)        +10.8           +18.9          +17.5
trial global route overflow  1 gcell         50 gcells      1 gcell
===========================  ==============  =============  =============

The figures before were taken with a throwaway netlist and a stand-in tile
view (35 ps setup, 70 ps clock to output), so their slack is not comparable.
Runs 1 and 2 use the synthesis netlist and the routed tile's own views.

Every path that misses setup in run 2 runs between a scan port and the scan
pins of a north tile (``scan_in[25]`` to ``u_tile6``, ``u_tile4`` to
``scan_out[19]``). The top's scan segments are not stitched yet, so these
ports are wired straight across about 550 um from the pin field to the north
strip, which the flipped row made 120 um longer. The remaining overflow is one
gcell at the spine's west edge beside the north-west inner pair (187.5 um,
214.9 um).
