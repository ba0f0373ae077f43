Crosstalk on the final layouts
==============================

The sign-off command times both levels without coupling between wires. The
crosstalk check (``make crosstalk-tile`` and ``make crosstalk-top``) times a
routed level on its extracted parasitics twice in one run of the timer, once
on the cell tables alone and once with the coupling terms of the router's
timer, every other factor of that model being held at the tables. Setup is
timed at SS and hold at FF, each corner in a run of its own, from the level's
function-mode constraints. The check fails when the slack with coupling is
negative.

Baseline at release 1.0
-----------------------

Both targets ran on a build holding the final layouts of release 1.0
(revision bf792af), whose final DEFs this build reproduces. Each run read
the level's final database, its extracted SPEF (one for both corners, since
the kit has one set of extraction rules) and its function-mode SDC. The top
read the tile's SS and FF timing views for its eight tiles. The check's
scripts were those of revision 6d1681c. The two runs took 12 s for the
tile and 22 s for the top, on two threads. The drivers, loads and wire
lengths below, the paths timed both ways and the failing endpoints by group
come from further runs of the router's timer on the same inputs and
model. Both targets failed on setup::

   FAIL: crosstalk setup at slow, worst slack -47.06 ps with coupling (25.70 ps without), 9054 endpoints lose more than 5.0 ps
   PASS: crosstalk hold at fast, worst slack 4.33 ps with coupling (10.66 ps without), 3909 endpoints lose more than 5.0 ps
   FAIL: crosstalk-tile
   FAIL: crosstalk setup at slow, worst slack -236.47 ps with coupling (74.17 ps without), 22193 endpoints lose more than 5.0 ps
   PASS: crosstalk hold at fast, worst slack 1.80 ps with coupling (7.90 ps without), 12736 endpoints lose more than 5.0 ps
   FAIL: crosstalk-top

Without coupling the slack equals that of the flow's own reports on the
final layouts (+25.7 and +10.7 ps in the tile, +74.2 and +7.9 ps at the top),
so the two timings of a run differ by the coupling terms alone.

Figures
~~~~~~~

=========================================  ==========  ==========
Figure                                     grebe_tile  grebe_bf
=========================================  ==========  ==========
endpoints timed                            9,054       22,193
setup at SS without coupling (ps)          +25.70      +74.17
setup at SS with coupling (ps)             -47.06      -236.47
setup endpoints losing more than 5 ps      9,054       22,193
setup endpoints under 0 with coupling      115         586
hold at FF without coupling (ps)           +10.66      +7.90
hold at FF with coupling (ps)              +4.33       +1.80
hold endpoints losing more than 5 ps       3,909       12,736
hold endpoints under 0 with coupling       0           0
=========================================  ==========  ==========

The endpoints by their loss of slack:

==================  ==========  ==========  ==========  ==========
Loss of slack (ps)  Tile setup  Top setup   Tile hold   Top hold
==================  ==========  ==========  ==========  ==========
0 to 5              0           0           5,145       9,457
5 to 10             6           0           1,765       3,217
10 to 20            2,418       20          1,185       4,146
20 to 50            3,210       11,436      959         2,849
50 to 100           2,528       4,660       0           1,888
100 and over        892         6,077       0           636
==================  ==========  ==========  ==========  ==========

The clock arrival at every register is the same in both timings, so the
coupling terms add nothing on the clock tree, and every loss lies on a data
path.

The ten largest losses of setup slack in the tile are on the lanes'
``aligned_early`` and ``aligned_late`` registers (bits 1 and 8) of lanes 10
to 15, 194 to 208 ps each. At the top they are all write-data registers of
the memory ports (``u_port3.data_q`` and ``u_port7.data_q``), 420 to 466 ps
each. The largest hold losses are 48.68 ps on bit 16 of the tile's ring
registers (``u_ring_node.g_pair[*].register[16]``) and 138 to 150 ps on the
memory ports' write-data registers, every one of which keeps more than
90 ps of hold slack.

Largest delay changes
~~~~~~~~~~~~~~~~~~~~~

A net's stage is its driver and its wire, from the driver's critical input to
the latest load. The ten largest changes at SS, in ps, with the driver, its
loads and the routed wire of the net:

========  ==================================  =====  ========  =======  ======  ======
Net       Driver                              Loads  Wire, um  Without  With    Change
========  ==================================  =====  ========  =======  ======  ======
_03967_   g_lane[2] ``held_odd[8]``, SDFHx1   3      65.9      165.51   298.38  132.87
_03958_   g_lane[1] ``held_odd[13]``, SDFHx1  3      67.6      166.81   297.87  131.07
_04128_   g_lane[14] ``held_odd[1]``, SDFHx1  3      66.8      163.28   292.36  129.08
_03951_   g_lane[1] ``held_odd[6]``, SDFHx1   3      67.9      162.81   287.65  124.84
_04328_   g_lane[12] ``held_even[5]``,        4      56.5      160.22   282.20  121.98
          SDFHx1
_03981_   g_lane[3] ``held_odd[8]``, SDFHx1   3      54.0      153.23   274.35  121.12
_03962_   g_lane[2] ``held_odd[3]``, SDFHx1   3      67.0      156.68   275.73  119.05
_04104_   g_lane[12] ``held_odd[5]``, SDFHx1  4      54.5      153.14   269.67  116.53
_03978_   g_lane[3] ``held_odd[5]``, SDFHx1   3      59.6      154.84   271.36  116.52
_04103_   g_lane[12] ``held_odd[4]``, SDFHx1  3      55.4      150.15   265.05  114.90
========  ==================================  =====  ========  =======  ======  ======

At the top:

========  ==================================  =====  ========  =======  ======  ======
Net       Driver                              Loads  Wire, um  Without  With    Change
========  ==================================  =====  ========  =======  ======  ======
_18348_   NOR2x2, u_port4 address select      2      68.5      107.21   324.66  217.45
_18409_   AO21x1, u_port7 address select      1      0.5       40.24    211.87  171.62
_18346_   NOR2x2, u_port4 address select      2      69.1      118.48   283.29  164.81
_05020_   ``u_port5.data_q[207]``, SDFHx1     3      64.3      163.30   322.11  158.81
_05301_   ``u_port6.data_q[220]``, SDFHx1     3      61.5      159.69   309.53  149.84
_03989_   ``u_port1.data_q[248]``, SDFHx1     3      63.9      166.14   315.92  149.77
net13151  INVx1 repeater behind               1      46.9      131.71   279.51  147.80
          ``u_port7.even_address_q[2]``
_05061_   ``u_port5.data_q[248]``, SDFHx1     3      69.6      157.97   302.67  144.69
_04936_   ``u_port5.data_q[123]``, SDFHx1     3      61.5      150.81   295.14  144.33
_17751_   NOR2x2, u_port0 address select      2      68.9      94.53    238.09  143.56
========  ==================================  =====  ========  =======  ======  ======

The four address-select gates (``_18348_``, ``_18409_``, ``_18346_`` and
``_17751_``) are overstated. The check keeps the critical input that it chose
without coupling, and with coupling another input of each gate, fed from the
write-address broadcast, arrives later, so the change counts that input's own
delay upstream. Taken from the latest input in each timing, these stages grow
by 11 to 35 ps. The hold lists show the same fault, with stage delays below
zero at the top.

Worst paths with coupling
~~~~~~~~~~~~~~~~~~~~~~~~~

At the top the worst setup path runs on bit 43 of the write bus, from
``u_input.write_data[43]`` to ``u_port3.data_q[43]``, through seven repeaters.
Without coupling the same path has +229.70 ps::

   Stage                       Load      Without   With
   write_data[43] QN, SDFHx1    0.68 fF   61.15     73.85
   load_slew12330, BUFx3       16.73 fF   38.50     61.30
   rebuffer6108, INVx2         19.17 fF   58.96    136.51
   rebuffer13218, INVx1        11.63 fF   89.81    161.88
   rebuffer13219, INVx2        29.12 fF  106.86    214.32
   rebuffer13893, BUFx3        23.01 fF   68.44    115.73
   rebuffer13220, INVx1        13.21 fF  106.03    173.68
   rebuffer13221, INVx1        13.24 fF  104.00    148.73
   data arrival (ps)                    1104.88   1571.06
   slack (ps)                            229.70   -236.47

In the tile the worst setup path starts at ``line_weight[0]``, which every
lane reads, and ends at ``low_product[17]`` of lane 3's apodizer. It passes
two repeaters of the weight broadcast, ``rebuffer1610`` (INVx2 on 14.61 fF,
37.70 ps without coupling and 96.96 ps with it) and ``rebuffer1613`` (BUFx3
on 24.32 fF, 81.80 and 117.21 ps), and then the product's carry logic with 12
full adders. The same path has +71.87 ps without coupling and -47.06 ps with
it.

The worst hold paths with coupling are a scan hop in the tile, from
``g_lane[1].u_lane.held_odd[13]`` to the scan input of a ring register
(+4.33 ps), and at the top the write data of ``u_port0.data_q[49]`` through
one INVx2 to ``wd_in[49]`` of ``u_port0.u_sram_odd`` (+1.80 ps).

Cause
~~~~~

At the top, 492 of the 586 failing endpoints are the write-data registers of
memory ports 0, 3, 4 and 7, and 17 more are address registers of ports 0, 3
and 7. The write bus (write data and write address) reaches the eight ports
from ``u_input`` through chains of weak repeaters, INVx1, INVx2 and BUFx3 on
11 to 29 fF each at slews up to 175 ps. On the worst bit coupling lengthens
each of the seven stages by 23 to 107 ps, and the path by 466 ps in all. The write-data registers
are SDFHx1 flops that drive both SRAMs of their pair, and five of the ten
largest delay changes are such nets of 61 to 70 um, each 144 to 159 ps slower.
The other failing endpoints are 34 sum-tree inputs, 15 tile input pins, 12
scan outputs and 16 registers of the sum tree, the reset, the memory ports'
controls and the output FIFO.

In the tile, every one of the 115 failing endpoints is a lane register: 77
apodizer products, 21 aligned samples, 9 interpolated samples, 6 apodizer
partials and 2 sums. The ten largest delay changes are all lane holding
registers (``held_odd`` and ``held_even``), SDFHx1 flops that drive 54 to
68 um of wire to three or four loads at slews of 174 to 206 ps, each 115 to
133 ps slower with coupling. On the worst path the weight broadcast's weak
repeaters lose the most.

Hold passes at both levels with coupling, but only by 1.80 ps at the top.

Not checked
~~~~~~~~~~~

The top is timed with the tile's views. Its figures therefore leave out
coupling inside the tiles, which the tile's run covers with its ports at
their budgets, and coupling between the top's wires over a tile and the
tile's own wires, which neither run covers. The coupling terms are the router's own model, and
no other timer with coupling was run to compare. The timer warns but does
not stop when nets lack parasitics, and neither run gave that warning, so
every net was annotated. ``make signoff`` was not run with the two targets in
its steps.
