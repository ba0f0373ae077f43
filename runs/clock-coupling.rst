Clock coupling bound
====================

The router's coupling model leaves clock nets out of its coupling terms, so
the crosstalk check moves no clock arrival (the run record Crosstalk on the
final layouts, section Coupling switch, hold at SS and the clock tree). The
clock coupling check bounds the delay change of every clock net from the
coupling capacitances that extraction gives that net, and times each level
with the bound at SS and FF in the open static timer (``sta``). It runs as
``make clock-coupling-tile`` and ``make clock-coupling-top``.

Every figure below comes from the final layouts of release 1.2, as the clean
``make signoff`` of revision 74ea70a built them. In that layout the leaves
of both levels and most of the tile's nets above them keep the default
spacing, so the figures are those of release 1.2's layout and not of the
layouts to be rebuilt with double spacing on every clock net. The targets
read the final netlist and SPEF from the build folder and can run unchanged
on the rebuilt layouts.

Method
------

The clock nets are found from the clock port through every cell whose output
carries the clock (the tree's buffers and the clock gates). A leaf is a net
whose loads drive no further clock net. The tile has 133 clock nets, 91 of
them leaves, and the top 399, 308 of them leaves. Two leaf buffers of the
top (``clknet_leaf_4_clk`` and ``clknet_leaf_7_clk``) drive no load and have
no wire, so they are listed and not timed.

Extraction gives each coupling capacitance in the sections of both nets that
it joins, and the timer grounds it on each side at its full value. The check
writes two SPEFs from the level's final SPEF, in which only the sections of
the clock nets change:

========  ======  ==============================================================
SPEF      Factor  Coupling capacitance of a clock net
========  ======  ==============================================================
late      3.5     grounded on the clock net's node at 3.5 times its value, every
                  aggressor switching against the victim
early     -0.5    grounded at -0.5 times its value, every aggressor switching
                  with the victim and faster than it
========  ======  ==============================================================

The data nets keep their sections, so their load from the clock nets stays
as extracted. Each corner is timed in two sessions of one corner each, with
the kit's cell libraries of that corner, the level's function-mode
constraints and, at the top, the tile's views and the SRAM's library. The
plain session reads the final SPEF. The bound session reads the late SPEF
with ``read_spef -max`` and the early SPEF with ``read_spef -min``, so late
clock edges take the late SPEF and early ones the early SPEF.

Hold keeps the timer's common-path credit, because launch and capture take
the same clock edge and the common nets couple alike on both. Setup launches
and captures on different edges, so the bound's part of that credit is
taken back. Every endpoint's setup slack with the bound is its plain slack
less its loss of slack between the two sessions timed without the credit.
The port budgets count from the register nearest the mean clock arrival
(the constraints document, section Clock and modes), and that register's
arrival moves with the bound as every other does.

The check fails where a file is missing, where a session ends without its
record (a SPEF or the constraints not read), where a clock net has no
parasitics in either session or in the SPEF that the bound is written from,
where more than 1% of the drivers lack parasitics, where the bound is kinder
than the plain timing at any clock pin (by 0.01 ps), where the bound moves no
clock arrival, where a factor or limit differs from its committed line in
the check's makefile, and where the worst setup or hold slack with the bound
is below 0 at either corner.

Switching factor
----------------

The factor was set by transistor-level runs of single clock nets
(``runs/spice/clock_leaf.py``). Each deck holds the net's driver from the
kit's netlist of its threshold voltage, with the kit's SS or FF models at
0.63 V and 100 C or 0.77 V and 0 C, driven by a ramp at the plain timing's
slew at its input. The net is the resistors, ground capacitances and
coupling capacitances of its SPEF section, and each load pin is its
library capacitance. Every aggressor net drives all its coupled nodes from
an ideal ramp at the slew of its own driver in the plain timing. The victim
rises, as the registers take the rising edge. The aggressors stay quiet,
fall (against) or rise (with), all with their midpoints at one offset from
the input's, swept from -50 to +300 ps in steps of 10 ps, and the largest
change at any load over the sweep is kept. Two of the 73 decks of
``clknet_leaf_19_clk`` stopped on a collapsed time step and were run again
with Gear integration.

The script takes the net, the corner, the level's final SPEF, netlist and
constraints, the corner's libraries and the check's two timer records of that
corner, and runs three decks at a time, one thread each. It keeps each
deck's delays beside the deck, so that other static factors need no new
simulation. The seven runs took 42 minutes in all.

The static figure beside it is the same stage timed with only that net's
coupling scaled, so the input slew is the plain one in both. It is given
without the derate of 1.05 late and 0.95 early. The worst leaf is the leaf
with the largest stage change in the check at SS (``sram_7_clock``, which
clocks two SRAMs of port 7). ``clknet_leaf_19_clk`` is the top's leaf with
the most coupling against its ground capacitance, and ``clknet_5_2_0_clk``
the net with the largest stage change of either level. It carries the
tree's double spacing.

=========================  ======  ========  ============  ============  ============  ============  ============  ============
Net                        Corner  Coupling  Against,      Static,       Static,       With,         Static,       Static,
                                   (fF)      transistor    factor 2      factor 3.5    transistor    factor 0      factor -0.5
                                             level (ps)    (ps)          (ps)          level (ps)    (ps)          (ps)
=========================  ======  ========  ============  ============  ============  ============  ============  ============
``sram_7_clock``, top      SS      2.89      +1.71         +1.64         +4.14         -1.43         -1.65         -2.47
``sram_7_clock``, top      FF      2.89      +1.22         +0.98         +2.50         -1.09         -0.98         -1.48
``clknet_leaf_19_clk``     SS      7.76      +3.17         +4.91         +11.68        -2.55         -5.46         -8.41
``clknet_5_2_0_clk``       SS      17.09     +33.97        +19.16        +47.79        -22.96        -19.12        -28.92
``clknet_5_2_0_clk``       FF      17.09     +36.35        +16.29        +40.51        -22.62        -16.17        -24.39
``clknet_leaf_6__04472_``  SS      2.15      +0.80         +1.13         +2.82         -0.65         -1.13         -1.70
``clknet_0__04472_``       SS      8.49      +5.50         +5.98         +14.82        -4.01         -6.40         -9.73
=========================  ======  ========  ============  ============  ============  ============  ============  ============

The textbook factors of 2 and 0 do not bound the worst leaf. At a factor of
2 its static change lies 0.07 ps below the transistor-level change at SS and
0.24 ps below it at FF, and at 0 the early change lies 0.11 ps short at FF.
Factors of 2.5 and -0.25 bound it at both corners. They do not bound the
trunk net ``clknet_5_2_0_clk``, which at FF needs a late factor above 3.0
(+32.51 ps static against +36.35 ps) and an early factor below -0.25
(-20.27 ps against -22.62 ps). Its far-end loads see an edge far slower than
the aggressors' edges, and a slow victim against fast aggressors couples
more than twice its capacitance. The committed factors of 3.5 and -0.5 bound
every net run, with at least 4.2 ps and 1.8 ps to spare on the trunk net at
FF.

Release 1.2's layout
--------------------

``make clock-coupling-tile`` and ``make clock-coupling-top`` ran on copies
of the final netlists and SPEFs of release 1.2 and the tile's views, with
``CLOCK_COUPLING_THREADS=3``, in 229 s and 256 s. Each corner's report
(``slow.rpt`` and ``fast.rpt`` in ``build/<level>/clock_coupling/``) gives
the figures, the ten largest stage changes and the worst paths, and a table
beside it gives every clock net's change. Both targets fail::

   FAIL: clock-coupling-tile, late factor 3.5, early factor -0.5; slow setup +7.82 ps (plain +76.07), hold -47.40 ps (plain +13.68); fast setup +167.23 ps (plain +202.33), hold -24.71 ps (plain +9.50)
   FAIL: clock-coupling-top, late factor 3.5, early factor -0.5; slow setup -35.75 ps (plain +68.65), hold -97.03 ps (plain +23.98); fast setup +253.99 ps (plain +291.54), hold -79.34 ps (plain +10.88)

===============================================  ==========  ==========  ==========  ==========
Figure                                           Tile, SS    Tile, FF    Top, SS     Top, FF
===============================================  ==========  ==========  ==========  ==========
setup, plain (ps)                                +76.07      +202.33     +68.65      +291.54
setup with the bound (ps)                        +7.82       +167.23     -35.75      +253.99
setup with the bound, common-path credit kept    +35.16      +167.23     -35.75      +253.99
hold, plain (ps)                                 +13.68      +9.50       +23.98      +10.88
hold with the bound (ps)                         -47.40      -24.71      -97.03      -79.34
setup endpoints under 0 with the bound           0           0           3           0
hold endpoints under 0 with the bound            486         688         287         1,761
largest stage change, late (ps)                  +15.64      +10.99      +57.56      +48.01
largest stage change, early (ps)                 -9.32       -6.12       -32.82      -27.08
latest register clock arrival, later by (ps)     51.05       28.70       176.94      118.43
earliest register clock arrival, sooner by (ps)  31.89       17.19       110.25      71.35
===============================================  ==========  ==========  ==========  ==========

The plain figures are those of the open timer on the final SPEF. They differ
from the sign-off command's slack (+80.3 ps and +8.7 ps in the tile) and from
the crosstalk check's timing without coupling, which use other sessions and
another timer. With the factors of 2 and 0 of the first run, before the
transistor-level runs, the same targets gave setup and hold of +41.66 and
-16.52 ps (tile, SS), +184.37 and -8.06 ps (tile, FF), +27.76 and +0.66 ps
(top, SS) and +271.68 and -17.45 ps (top, FF).

Worst paths with the bound:

* Tile hold at SS: ``rd_data_odd[123]`` through its input buffer to
  ``g_lane[7].u_lane.held_odd[11]``. The input's budget counts from the
  reference register's early arrival, 150.4 ps against 171.8 ps plain,
  while the capturing register's late arrival grows from 199.2 ps to
  237.5 ps. Paths between registers keep -9.55 ps at SS and -8.43 ps at FF.
* Top setup at SS: ``out_ready`` through its delay cells to the enable of
  ``u_output.u_out_gate``. The budget of 400 ps counts from the reference
  register's late arrival (584.1 ps), and the clock gate sits near the root
  (306.5 ps early).
* Top hold at SS: ``u_tile3``'s ``ring_out_data[25]`` to
  ``u_ring_cross.out_data[25]``, whose clock arrives at 688.3 ps late with
  47.9 ps of common-path credit. At FF the worst is ``u_tile3``'s
  ``rd_addr_even[4]`` to ``u_port3.even_address_q[4]``.

Cause
~~~~~

The nets above the leaves carry the largest changes. At the top they carry
the tree's double spacing, and yet their coupling capacitance is
0.25 of their wire capacitance (289.5 fF against 853.9 fF of ground
capacitance on 91 nets), against 0.11 on the leaves (247.0 fF against
1,977.5 fF on 308 nets). In the tile the shares are 0.27 and 0.12. The
trunk net ``clknet_5_2_0_clk`` has 17.09 fF of coupling to 36 nets against
31.36 fF of ground capacitance. Double spacing on the leaves will therefore
not remove most of the bound. A clock arrival gathers the late changes of
every net above it, up to 176.9 ps at the top at SS, and paths whose launch
and capture clocks part near the root, including every port path through
the reference register, lose the sum of both sides.

Self-test
~~~~~~~~~

``make clock-coupling-selftest`` times the final tile at SS on the good
input and on three bad ones, each in a folder of its own, and each must fail
for its own reason. It ran on the same copies in 345 s and passed::

   PASS: clock-coupling-selftest, the check failed on all three bad inputs, each for its own reason

=========  ==============================================  ==============================================
Input      Bad input                                       Verdict
=========  ==============================================  ==============================================
cut        the final SPEF without every tenth clock net's  14 of 133 clock nets without parasitics
           section
truncated  the final SPEF cut off inside a net past its    SPEF not read (the timer's syntax error at the
           middle                                          cut)
factor     a late factor of 0 set from outside             ``CLOCK_COUPLING_LATE`` 0 differs from the
                                                           committed 3.5, the bound is kinder than the
                                                           plain timing at 9,148 clock-pin edges
=========  ==============================================  ==============================================

With the late factor at 0 the setup figure at SS is +61.82 ps, against
+7.82 ps with the committed factors, so the figure follows the factor.

Not covered
-----------

* The top is timed with the tile's views, whose clock latencies are those of
  the plain tile. Coupling on the tile's own clock tree reaches the top's
  paths only through the tile's run with its port budgets.
* The transistor-level runs cover seven net and corner pairs, rising edges
  only. The factors hold for these nets, not for every net by proof. The
  aggressors are ideal ramps aligned to one offset, and another clock net
  among them (``clknet_8_0__f_clk`` next to ``clknet_leaf_19_clk``) is
  counted as switching against the victim, although it switches with it.
* Delay change alone is bounded. Noise glitches on clock nets and the
  clock-pin slew limits with the bound were not checked.
* Setup's common-path credit is taken back per endpoint from the worst path
  of each session, which assumes that both sessions time the same path.
* No other timer with coupling on clock nets was run to compare. ``make
  signoff`` runs both targets since release 1.3; their figures on the release
  1.3 layouts are in the run record Release 1.3 runs.
