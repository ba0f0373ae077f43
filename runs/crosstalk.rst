Crosstalk on the final layouts
==============================

The sign-off command times both levels without coupling between wires. The
crosstalk check (``make crosstalk-tile`` and ``make crosstalk-top``) times a
routed level on its extracted parasitics twice in one run of the timer, once
on the cell tables alone and once with the coupling terms of the router's
timer, every other factor of that model being held at the tables. Setup was
timed at SS and hold at FF, each corner in a run of its own, from the level's
function-mode constraints, and the check failed when the slack with coupling
was negative. Hold at SS and the committed limits came later, and the clock
tree is treated in section Coupling switch, hold at SS and the clock tree.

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

The clock arrival at every register is the same in both timings, and every
loss lies on a data path. That is a limit of the router's model, which leaves
clock nets out of its coupling terms, not a finding about the clock tree
(section Coupling switch, hold at SS and the clock tree).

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

Both tables were made by an earlier version of the check, which chose each
stage's critical input once, in the timing without coupling, where the check
now chooses it in each timing. The four address-select gates (``_18348_``,
``_18409_``, ``_18346_`` and ``_17751_``) are therefore overstated. With
coupling another input of each gate, fed from the write-address broadcast,
arrives later, so the change counts that input's own delay upstream. Taken from the latest input in each timing, these stages grow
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

Release 1.1
-----------

Both targets ran on the build of revision f44044d (release 1.1), whose final
layouts are byte for byte those of the last trial below. As in the baseline,
each run read the level's final database, its extracted SPEF and its
function-mode SDC, the top also the tile's timing views, on two threads. The
check's scripts were those of that revision, which pick each stage's critical
input in each timing and stop on a SPEF that leaves more than 1% of the nets
unannotated. Both levels pass::

   PASS: crosstalk setup at slow, worst slack 2.49 ps with coupling (39.09 ps without), 9054 endpoints lose more than 5.0 ps
   PASS: crosstalk hold at fast, worst slack 4.23 ps with coupling (10.65 ps without), 3903 endpoints lose more than 5.0 ps
   PASS: crosstalk setup at slow, worst slack 5.91 ps with coupling (101.72 ps without), 22193 endpoints lose more than 5.0 ps
   PASS: crosstalk hold at fast, worst slack 6.00 ps with coupling (10.96 ps without), 13819 endpoints lose more than 5.0 ps

The first two lines are the tile's (``build/grebe_tile/crosstalk/``), the
last two the top's (``build/grebe_bf/crosstalk/``).

Cures
~~~~~

In the tile, the repair round on the routed layout (``flow/tile/eco.tcl``)
repairs setup with the coupling terms on, at a margin of 25 ps
(``COUPLED_SETUP_MARGIN`` in ``flow/tile/eco.mk``), after hold on the tables.
It fixed the tile by sizing alone: 259 instances were resized (35 up, 14 down
and 210 to another threshold voltage), no cell was added, and 1,717 nets were
routed again. From the round's report (``build/grebe_tile/eco/eco.rpt``)::

   routed, extracted, with coupling: setup -47.0 ps, tns -1421.0 ps, hold 3.5 ps
   after the round, extracted: setup 39.1 ps, tns 0.0 ps, hold 10.7 ps
   after the round, extracted, with coupling: setup 2.5 ps, tns 0.0 ps, hold 4.2 ps

A margin of 10 ps left -2.9 ps with coupling, also by sizing alone. Margins of
30 and 40 ps gave +10.1 ps but added 144 and 164 buffers, so the margin is
25 ps, which passes without a new cell.

At the top three changes were needed.

1. After global routing the flow's own repair (``flow/top/grt_repair.tcl``)
   stands in for the stock incremental repair (``SKIP_INCREMENTAL_REPAIR`` and
   ``POST_GLOBAL_ROUTE_TCL`` in ``flow/top/route.mk``). It repairs slew and
   load on the tables, then setup with the coupling terms at a margin of 50 ps
   (``COUPLED_SETUP_MARGIN``), then hold on the tables at the 10 ps margin,
   each step followed by incremental global routing and legalization.
2. The repair round on the routed layout (``flow/top/eco.tcl``) repairs hold
   where it falls below 0 and setup on the tables, then, with the coupling
   terms, hold where it falls below 0 at a margin of 3 ps
   (``ECO_COUPLED_HOLD_MARGIN``) and setup where it falls below 0 at a margin
   of 10 ps (``ECO_COUPLED_SETUP_MARGIN``, both in ``flow/top/eco.mk``), and
   slew and capacitance last.
3. The outputs are held to an 80 ps transition in both modes' constraints.
   The delay cells that fix the outputs' hold (minimum output delay 0) drove
   the long wires to the south pins with edges of 173 to 239 ps, and
   ``in_error``, ``out_data``, ``out_line`` and ``scan_out`` then failed with
   coupling by up to 36 ps. The constraints document, section Top ports,
   gives the limit.

The top also carries the wire estimates by the extraction rules of the run
record Bus repeaters: estimates, placement and strength. The round's report
(``build/grebe_bf/eco/eco.rpt``) gives::

   routed, extracted, with coupling: setup -4.4 ps, tns -8.5 ps, hold -2.1 ps, hold tns -2.7 ps
   hold buffers added: 757
   1385 nets routed again
   after the round, extracted, with coupling: setup 10.3 ps, tns 0.0 ps, hold 8.7 ps, hold tns 0.0 ps

The round times both corners together, and the check one corner a run, so
their figures with coupling differ.

Figures
~~~~~~~

=========================================  ==========  ==========
Figure                                     grebe_tile  grebe_bf
=========================================  ==========  ==========
endpoints timed                            9,054       22,193
setup at SS without coupling (ps)          +39.09      +101.72
setup at SS with coupling (ps)             +2.49       +5.91
setup endpoints losing more than 5 ps      9,054       22,193
setup endpoints under 0 with coupling      0           0
hold at FF without coupling (ps)           +10.65      +10.96
hold at FF with coupling (ps)              +4.23       +6.00
hold endpoints losing more than 5 ps       3,903       13,819
hold endpoints under 0 with coupling       0           0
=========================================  ==========  ==========

==================  ==========  ==========  ==========  ==========
Loss of slack (ps)  Tile setup  Top setup   Tile hold   Top hold
==================  ==========  ==========  ==========  ==========
0 to 5              0           0           5,151       8,374
5 to 10             6           0           1,760       3,671
10 to 20            2,455       7           1,186       5,364
20 to 50            3,410       9,793       957         2,303
50 to 100           2,350       7,019       0           2,453
100 and over        833         5,374       0           28
==================  ==========  ==========  ==========  ==========

Every setup endpoint at both levels still loses more than 5 ps. The losses
reach 188.16 ps in the tile and 375.90 ps at the top for setup, and 48.68 and
118.25 ps for hold. The ten largest losses of setup slack, in ps:

===============================================  =======  =====  ======
Tile endpoint                                    Without  With   Loss
===============================================  =======  =====  ======
``g_lane[12].u_lane.aligned_early[1]``           229.08   40.92  188.16
``g_lane[11].u_lane.aligned_late[1]``            229.74   41.59  188.15
``g_lane[13].u_lane.aligned_early[1]``           238.31   50.98  187.32
``g_lane[12].u_lane.aligned_late[1]``            238.59   51.28  187.32
``g_lane[14].u_lane.aligned_late[1]``            195.61   23.52  172.09
``g_lane[15].u_lane.aligned_early[1]``           198.31   26.22  172.09
``g_lane[15].u_lane.aligned_early[10]``          189.96   20.62  169.33
``g_lane[14].u_lane.aligned_late[10]``           188.64   19.31  169.33
``g_lane[14].u_lane.aligned_early[1]``           200.35   31.28  169.07
``g_lane[13].u_lane.aligned_late[1]``            199.69   30.64  169.05
===============================================  =======  =====  ======

===============================================  =======  ======  ======
Top endpoint                                     Without  With    Loss
===============================================  =======  ======  ======
``u_port3.data_q[61]``                           416.32   40.42   375.90
``u_port7.data_q[61]``                           445.03   73.61   371.43
``u_port3.data_q[219]``                          402.40   41.55   360.85
``u_port0.data_q[113]``                          382.89   27.95   354.95
``u_port0.data_q[215]``                          464.33   112.67  351.66
``u_port4.data_q[215]``                          463.64   112.86  350.79
``u_port7.data_q[77]``                           462.01   112.27  349.74
``u_port7.data_q[135]``                          431.27   82.64   348.62
``u_port3.data_q[135]``                          435.09   86.97   348.11
``u_port3.data_q[77]``                           464.19   116.40  347.79
===============================================  =======  ======  ======

They lie where they lay at release 1.0, on the lanes' aligned samples in the
tile and on the write data of the memory ports at the top, but each of them
now keeps at least 19 ps of slack with coupling. The ten largest hold losses in
the tile are again bit 16 of the ring registers, 48.68 ps each with at least
94.7 ps kept. At the top they are write-data registers of ports 0, 3, 4 and 7
and ``u_sequencer.seq_apply[7]``, 105.62 to 118.25 ps each with at least
60.9 ps kept.

The ten largest changes of a stage's delay at SS, in ps, with the driver and
its loads:

========  =====================================  =====  =======  ======  ======
Net       Driver, SDFHx1                         Loads  Without  With    Change
========  =====================================  =====  =======  ======  ======
_03967_   g_lane[2] ``held_odd[8]``              3      166.61   301.05  134.45
_03958_   g_lane[1] ``held_odd[13]``             3      168.11   300.91  132.81
_04128_   g_lane[14] ``held_odd[1]``             3      163.22   292.20  128.99
_03951_   g_lane[1] ``held_odd[6]``              3      162.71   287.40  124.69
_04328_   g_lane[12] ``held_even[5]``            4      160.22   282.19  121.97
_03981_   g_lane[3] ``held_odd[8]``              3      153.24   274.37  121.13
_03962_   g_lane[2] ``held_odd[3]``              3      156.68   275.72  119.05
_04104_   g_lane[12] ``held_odd[5]``             4      153.19   269.81  116.61
_03978_   g_lane[3] ``held_odd[5]``              3      154.84   271.36  116.52
_04324_   g_lane[12] ``held_even[1]``            5      162.44   276.74  114.29
========  =====================================  =====  =======  ======  ======

At the top:

=========  =====================================  =====  =======  ======  ======
Net        Driver                                 Loads  Without  With    Change
=========  =====================================  =====  =======  ======  ======
net13674   INVx1 on the scan hop from             1      103.64   256.98  153.34
           ``u_sum.data_in[312]``
_06745_    ``u_port0.even_enable_q``, SDFHx1      3      158.89   306.60  147.72
_05607_    ``u_port7.odd_address_q[2]``, SDFHx1   2      162.12   309.75  147.63
_05282_    ``u_port6.data_q[201]``, SDFHx1        3      159.29   300.51  141.23
_04810_    ``u_port5.even_address_q[3]``, SDFHx1  2      156.37   297.00  140.63
_05020_    ``u_port5.data_q[207]``, SDFHx1        3      158.35   296.09  137.74
_04291_    ``u_port3.data_q[14]``, SDFHx1         2      148.07   284.08  136.01
_05062_    ``u_port5.data_q[249]``, SDFHx1        2      154.64   290.57  135.92
net13693   BUFx3 on the scan hop from             1      123.63   259.04  135.41
           ``u_sum.data_in[457]``
_05190_    ``u_port6.data_q[109]``, SDFHx1        3      150.55   285.93  135.38
=========  =====================================  =====  =======  ======  ======

Nine of the tile's ten nets are those of release 1.0. At the top the largest
changes are now on the memory ports' registers (write data, address and
enable) and on two scan hops. The address-select gates of the baseline are gone from the
list, because the critical input is now taken in each timing. At FF the
largest changes at the top are 34.7 to 39.3 ps sooner, on INVx1 repeaters of
the partial buses into ``u_sum.data_in``, and in the tile 22.8 to 26.5 ps, on
AO21 gates, two holding registers and a repeater of the weight broadcast.

Worst paths with coupling
~~~~~~~~~~~~~~~~~~~~~~~~~

At the top the worst setup path is a scan output, from ``u_tile5``'s
``scan_out[2]`` to the port ``scan_out[22]``, through three buffers, against
the output delay of 450 ps. It has +124.79 ps without coupling, so it loses
118.88 ps::

   Stage                       Load      Slew     Delay with coupling
   u_tile5/scan_out[2]          7.32 fF   52.14   302.00
   rebuffer16185, BUFx5        22.73 fF   58.56    72.30
   rebuffer16186, BUFx3        26.51 fF  105.67   130.38
   load_slew12467, BUFx3       10.22 fF   45.30   124.05
   data arrival (ps)                             929.62
   slack (ps)                                      5.91

In the tile the worst setup path runs inside lane 1's apodizer, from
``u_apodizer.low_product[5]`` to ``u_apodizer.partial[29]``, through a
carry chain of 19 full adders on loads of 0.8 to 3.3 fF with no repeater. It
has +41.19 ps without coupling and +2.49 ps with it.

The worst hold path with coupling at the top is the sample input
``in_data[62]`` through its port buffer, an AO32x1 and an HB2xp67 delay cell
to ``u_input.head_data[62]`` (+21.58 ps without coupling, +6.00 ps with). In
the tile it is the scan hop of release 1.0, from
``g_lane[1].u_lane.held_odd[13]`` to ``u_ring_node.g_channel[5].register[17]``
(+4.23 ps).

Before and after
~~~~~~~~~~~~~~~~

=========================================  ===========  ===========  ===========  ===========
Figure                                     Tile, 1.0    Tile, 1.1    Top, 1.0     Top, 1.1
=========================================  ===========  ===========  ===========  ===========
setup at SS without coupling (ps)          +25.70       +39.09       +74.17       +101.72
setup at SS with coupling (ps)             -47.06       +2.49        -236.47      +5.91
setup endpoints under 0 with coupling      115          0            586          0
largest loss of setup slack (ps)           208          188.16       466          375.90
hold at FF without coupling (ps)           +10.66       +10.65       +7.90        +10.96
hold at FF with coupling (ps)              +4.33        +4.23        +1.80        +6.00
hold endpoints losing more than 5 ps       3,909        3,903        12,736       13,819
hold cells of the final layout             .            .            7,471        2,831
cells added by the flow                    .            none         18,421       12,630
=========================================  ===========  ===========  ===========  ===========

The top's cell counts come from ``make top-added-cells`` on each final
layout. The tile added no cell in its repair round.

Trials that failed
~~~~~~~~~~~~~~~~~~

The top took several trials. Unless the row says otherwise, each ran the
whole top flow and was judged by the crosstalk check on its final layout.

=========================================  ===========  ==========  ======  ======  =======================================
Trial                                      Setup, SS,   Hold, FF,   Hold    Added   Outcome
                                           coupled      coupled     cells   cells
=========================================  ===========  ==========  ======  ======  =======================================
coupling terms in the routed round only,   .            .           .       .       6,465 buffers inserted, 1,464 router
on the released routed layout                                                       violations, stopped
the same with buffering barred             -369.1 ps    .           .       .       3,477 cells resized, 30,336 nets
                                                                                    rerouted, setup -128.4 ps without
                                                                                    coupling, dropped
twice the spacing on M4 to M7 for the      .            .           .       .       extraction stopped, dropped
8,201 signal nets over 60 um
coupled setup after global routing,        -39.5 ps     +1.4 ps     12,842  23,304  failed
20 ps margin
the same, 5 ps margin, no swaps of         -58.6 ps     +3.3 ps     12,302  .       failed
threshold voltage
the same, 50 ps margin, with the routed    +13.4 ps     +5.5 ps     12,929  23,391  passed, but 12,929 hold cells against
round's coupled setup repair                                                        the target of 4,000
with the hold changes (scan order, delay   -35.9 ps     -6.1 ps     4,289   14,972  22 setup failures, all but one on
cells, SRAM lead of 110 ps)                                                         ports
the same with an SRAM lead of 100 ps       -37.4 ps     -2.3 ps     3,545   .       failed
port buffers and output-port nets kept     -50.8 ps     +9.6 ps     4,672   .       failed
from hold repair
hold repaired with the coupling terms,     -27.7 ps     +9.0 ps     5,701   .       failed
3 ps margin
outputs held to an 80 ps transition        +19.4 ps     +0.4 ps     3,398   13,875  passed, write bus 2,892 and partials
                                                                                    3,227 repeaters
the same with the estimates by rules and   -5.5 ps      -7.7 ps     4,727   .       failed, 3,521 write-bus repeaters
the sum tree region
the same with the sum tree region alone    -5.9 ps      +2.6 ps     4,116   .       failed
the same with the estimates alone          +5.9 ps      -2.2 ps     2,074   .       3 hold endpoints under 0
the same with the coupled hold repair in   +5.91 ps     +6.00 ps    2,831   12,630  release 1.1
the routed round
=========================================  ===========  ==========  ======  ======  =======================================

Repair with the coupling terms only on the routed layout came too late. It
buffered thousands of long nets that were already routed, and the router
could not route the new cells (1,464 violations). Sizing alone, with
buffering barred, broke the plain timing instead. Setup repair under coupling
therefore moved to global routing, where new cells can still be routed. Its first
trials kept the hold cells of release 1.0 and more, and the layout only came
near the hold target with the hold changes of the floorplan document
(sections Scan, Clock tree and Repair and routing). The ports then failed,
which the transition limit on the outputs cured. The sum tree region of the
bus trials failed the check in both combinations and was dropped, and the
three hold endpoints of the estimates alone were repaired by the coupled hold
repair in the routed round.

The spacing trial applied a non-default rule of twice the spacing on M4 to M7
to the 8,201 signal nets over 60 um. Global routing ended with 248 gcell edges
over, and detailed routing took 17.5 minutes and reported no violation. The
extractor then stopped on 58 nets whose metal touched that of another net.
The fault lies between the router and the extractor and was not traced, so
the trial was dropped and no figure with coupling exists for it.

Not checked
~~~~~~~~~~~

The limits of the baseline stand: the top is timed with the tile's views, so
coupling between the top's wires and a tile's own wires is not covered, and
no other timer with coupling was run. Both levels pass by small margins
(+2.49 and +5.91 ps of setup, +4.23 and +6.00 ps of hold), and every setup
endpoint still loses more than 5 ps, so any later change of the layout must
be checked again. The crosstalk targets run in ``make signoff``, and the
clean sign-off run of revision f44044d gave the same four lines as above,
``PASS: crosstalk-tile`` and ``PASS: crosstalk-top``.

Coupling switch, hold at SS and the clock tree
----------------------------------------------

After release 1.1 the check had three gaps. The coupling model turned the
router's coupling terms on by their factor, but left the router's separate
coupling switch as the database held it. A database keeps that switch with
its other settings, and one that holds it at 0 is timed on the cell tables in
both timings, so the check passed without any coupling. A copy of the final
tile database with the switch stored at 0 shows it. The check of revision
12d2701 reported on it::

   PASS: crosstalk setup at slow, worst slack 39.09 ps with coupling (39.09 ps without), 0 endpoints lose more than 5.0 ps

The release layouts do not hold the switch at 0. The tile's database keeps
only the fitted terms' setting, and both levels give the same slack with
coupling under the new model, so the figures of release 1.1 above stand.
The slack and loss limits were also read from the environment with built-in
defaults, so a run could pass on limits of its own, and hold was timed at FF
alone.

Fix
~~~

* The coupling model sets the switch on together with the factor. It is not
  set to 0 when the terms are turned off, because the repair rounds write
  their databases in that state and the switch would be kept in them.
* The check fails when no endpoint loses any slack with coupling, which is
  what every timing without the coupling terms gives, whatever the cause.
* The limits are written in the check's makefile. Every run compares the
  values it is given with those lines, fails on a difference and gives all
  three limits in its verdict line.
* Each level is timed three times, for setup at SS, hold at SS and hold at FF
  (``setup_slow.rpt``, ``hold_slow.rpt`` and ``hold_fast.rpt``).

=========================  ======  ==============================================
Limit                      Value   Use
=========================  ======  ==============================================
``CROSSTALK_LIMIT``        0 ps    least slack with coupling
``CROSSTALK_LOSS``         5 ps    loss of slack counted in the report
``CROSSTALK_UNANNOTATED``  1%      most nets without parasitics
=========================  ======  ==============================================

Each report also gives two lines on the clock tree. The first counts the
register clock pins whose arrival moves with coupling. The second gives the
clock nets from the clock port to the register clock pins, split into leaves
(nets into register clock pins) and the nets above them, with and without a
non-default rule, and their routed wire. The stage table beside each report
(``*_stages.csv``) gives every net's wire length and driver slew with its
change of delay.

Runs
~~~~

``make crosstalk-tile crosstalk-top`` ran on a build holding the final
layouts of release 1.1 (the build of the clean sign-off run of revision
4c22f1f), two runs side by side on two threads each, in 44 s. Both levels
pass::

   PASS: crosstalk setup at slow, worst slack 2.49 ps with coupling (39.09 ps without), 9054 of 9054 endpoints lose slack, 9054 more than 5.0 ps, limits: limit 0 ps, loss 5 ps, unannotated 1 %
   PASS: crosstalk hold at slow, worst slack 10.89 ps with coupling (13.65 ps without), 9054 of 9054 endpoints lose slack, 6252 more than 5.0 ps, limits: limit 0 ps, loss 5 ps, unannotated 1 %
   PASS: crosstalk hold at fast, worst slack 4.23 ps with coupling (10.65 ps without), 9054 of 9054 endpoints lose slack, 3903 more than 5.0 ps, limits: limit 0 ps, loss 5 ps, unannotated 1 %
   PASS: crosstalk-tile
   PASS: crosstalk setup at slow, worst slack 5.91 ps with coupling (101.72 ps without), 22193 of 22193 endpoints lose slack, 22193 more than 5.0 ps, limits: limit 0 ps, loss 5 ps, unannotated 1 %
   PASS: crosstalk hold at slow, worst slack 30.39 ps with coupling (33.63 ps without), 22193 of 22193 endpoints lose slack, 16184 more than 5.0 ps, limits: limit 0 ps, loss 5 ps, unannotated 1 %
   PASS: crosstalk hold at fast, worst slack 6.00 ps with coupling (10.96 ps without), 22193 of 22193 endpoints lose slack, 13819 more than 5.0 ps, limits: limit 0 ps, loss 5 ps, unannotated 1 %
   PASS: crosstalk-top

Setup at SS and hold at FF are those of release 1.1. Hold at SS is the
larger of the two hold slacks at both levels. The release 1.2 column of the
table below comes from the same targets on the final layouts of that
release.

===============================================  ===================  ===================
Figure                                           Release 1.1          Release 1.2
===============================================  ===================  ===================
tile setup at SS with coupling (without), ps     +2.49 (+39.09)       +46.39 (+75.97)
tile hold at SS with coupling (without), ps      +10.89 (+13.65)      +16.36 (+22.38)
tile hold at FF with coupling (without), ps      +4.23 (+10.65)       +6.18 (+9.50)
top setup at SS with coupling (without), ps      +5.91 (+101.72)      +23.51 (+86.79)
top hold at SS with coupling (without), ps       +30.39 (+33.63)      +23.64 (+23.96)
top hold at FF with coupling (without), ps       +6.00 (+10.96)       +10.16 (+10.89)
tile clock pins moved by coupling                0 of 4,442           0 of 4,442
top clock pins moved by coupling                 0 of 6,892           0 of 6,892
tile nets above the leaves without a rule        32 of 42 (598.6 um)  32 of 42 (590.7 um)
top nets above the leaves without a rule         0 of 147             0 of 90
tile leaves without a rule                       91 of 91 (5,568 um)  91 of 91 (5,537 um)
top leaves without a rule                        312 of 314           304 of 309
                                                 (14,785 um)          (14,555 um)
===============================================  ===================  ===================

Self-tests
~~~~~~~~~~

``make crosstalk-selftest`` times the final tile for setup at SS on four bad
inputs, and each verdict must give its own reason. It ran on the same build
in 39 s and passed::

   PASS: crosstalk-selftest, the check failed on all four bad inputs, each for its own reason

============  =============================================  ===========================================
Input         Bad input                                      Verdict
============  =============================================  ===========================================
coupling      setup uncertainty raised until 1.00 ps of      slack with coupling under the limit,
              slack is left without coupling                 -35.60 ps with coupling (1.00 ps without)
spef          final SPEF without every 25th net's            1,127 of 27,610 nets without parasitics
              parasitics
switch        coupling model with its switch at 0            no endpoint loses slack with coupling,
                                                             39.09 ps in both timings
limits        ``CROSSTALK_LIMIT`` of -1000 ps set from       ``CROSSTALK_LIMIT`` -1000 differs from the
              outside                                        committed 0
============  =============================================  ===========================================

The coupling input fails through coupling alone, so it fails on every layout
that loses at least 1 ps of setup to coupling. The database with the switch
stored at 0 was also timed with the fixed scripts. With the model of revision
12d2701 the check failed as the switch input does, and with the new model it
gave the release figures (+2.49 ps with coupling).

Clock tree
~~~~~~~~~~

The router's model leaves every clock arrival unchanged, on all three
reports of both levels. That is a limit of the model, which leaves clock nets
out of its coupling terms, and not a finding that the clock tree is free of
coupling. The tile's tree has 133 nets from the ``clk`` port to the register
clock pins, 91 of them leaves. The top's has 461, 314 of them leaves.

A bound derived from data nets was tried as a check on the release 1.1
layouts and was not kept. It charged each clock net with the largest change
of stage delay among the data nets in its bin, and reduced each endpoint's
slack with coupling by a launch part and a capture part. Only data nets whose
driver has one input counted, as on the tree. Where a clock net's bin held no
data net, the largest change of every bin no longer, no slower and of no
larger share stood in. Two forms were run.

* Leaves alone, in bins of wire length (10 um) and driver slew (10 ps). The
  launch part was the bound of the launching register's leaf and the capture
  part that of the capturing register's leaf.
* The whole tree, in bins of wire length, driver slew and share of wire (wire
  capacitance over the net's total capacitance, in steps of 0.1), and for
  early edges also the slew at the driver's input. The launch part was the
  largest sum of late bounds along the clock path of any register in the
  endpoint's fan-in cone, and the capture part the sum of early bounds along
  the capturing register's path. At hold the nets that launch and capture
  share, save the last, dropped out, because both levels have one clock and
  every register takes its rising edge.

====================================  ==========  ==========  ==========  ==========  ==========  ==========
Worst slack (ps)                      Tile setup  Tile hold   Tile hold   Top setup   Top hold    Top hold
                                      at SS       at SS       at FF       at SS       at SS       at FF
====================================  ==========  ==========  ==========  ==========  ==========  ==========
with coupling                         +2.49       +10.89      +4.23       +5.91       +30.39      +6.00
leaves, bins of length and slew       -49.50      -32.00      -31.02      -35.94      -45.41      -28.29
whole tree, bins with share of wire   -199.22     -130.64     -81.58      -601.48     -517.05     -301.13
largest launch part, whole tree       149.54      57.07       34.08       498.15      167.09      81.10
largest capture part, whole tree      62.03       144.71      87.49       183.12      494.96      279.30
leaves that fell back, whole tree     90 of 91    90 of 91    85 of 91    297 of 314  297 of 314  298 of 314
====================================  ==========  ==========  ==========  ==========  ==========  ==========

Neither form is a bound. A leaf drives tens of clock pins, so its share of
wire is small for its length (0.18 to 0.55 in the tile at 29 to 104 um), and
almost every leaf has no data analogue and takes the figure of smaller bins.
The data nets' changes grow with slew and share, so the smaller bins
understate the change, and the fall-back is an estimate. The sound direction,
the larger bins, gave nearly every tile leaf 134.45 ps, the largest change of
the tile, and the tile -577 ps of setup, which is no usable figure either.
The analogues are also matched neither by the kind of driver (register
outputs set most leaves' figures) nor by the timing of their neighbours,
which switch in data windows where a clock net's switch at every edge. No
data net carries the double spacing of the upper tree, and at the top a
tile's own tree is seen only by paths inside the tile.

Double spacing above the leaves
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first way was taken instead: the clock trunks carry the tree builder's
rule of double spacing. At the top every net above the leaves had it in
release 1.1 already, by the builder's default where blocks cover much of the
core, and the top's clock-tree settings now ask for it explicitly
(``-apply_ndr full`` in ``flow/top/cts.mk``). In the tile the default puts it
on the port net, the trunk and the nets into the clock gates, 10 of the 42
nets above the leaves; the four buffer trees under clock gates and the
outputs of the other 28 gates (598.6 um) have none.

The tile was also built with ``-apply_ndr full``. The tile itself came out
well (setup +56.26 ps and hold at FF +3.35 ps with coupling, 24,284 cells),
but the top built on its views failed the crosstalk check by -17.92 ps on
``scan_out[12]``, whose path from ``u_tile3`` carried four HB1xp67 hold cells
(170 ps at SS) while it held 161 ps of hold slack at FF. The repair rounds
cannot take such cells out again, so the tile keeps the default and the
gated branches of its tree stay at default spacing. The leaves of both
levels keep default rules (5,568 um of wire in the tile and 14,785 um at the
top on release 1.1), and coupling on them stays unmodelled.

Not checked
~~~~~~~~~~~

Coupling on the clock leaves is not modelled, and no timer that models
coupling on clock nets was run to compare. The bound above was an analysis on
the release 1.1 layouts and no check runs it. ``make signoff`` and
``make checks-selftest`` were not run with these scripts.
