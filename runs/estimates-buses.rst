Bus repeaters: estimates, placement and strength
================================================

The top of release 1.0 carries 2,909 repeaters on the write bus and 3,849 on
the partial buses (``make top-added-cells``), where the slew limit on M5 to
M7 needs about 730 and 330. The targets of release 1.1 are at most 1,100 and
500. Three attempts were made on them: wire estimates that follow
extraction, a placement of the sum tree and of the write-bus registers, and
stronger repeaters. Each trial was judged at placement and global routing,
and three were taken to the final layout. None came near the targets, and
only the estimates are kept in release 1.1, which holds 2,858 and 3,216 such
repeaters.

Estimates
---------

The estimates of placement, repair and the clock tree follow the platform's
extraction rules, and the top's wire file holds layer values fitted to the
extracted top for tools without rules (the floorplan document, section Wire
estimates). ``make top-estimates`` compares the estimates with the extracted
wires on 36 long nets of a final layout. The medians of estimate over
extraction are:

===============================  ============  =======  =======  =======  =======
Layout                           Wire values   P delay  G delay  P load   G load
===============================  ============  =======  =======  =======  =======
release 1.0                      platform      1.33     1.09     0.99     1.03
release 1.0                      fitted        1.04     1.07     0.97     1.02
release 1.0                      rules         1.04     0.95     1.02     0.98
release 1.1 build, f44044d       rules         1.21     0.94     1.02     0.99
===============================  ============  =======  =======  =======  =======

P is the placement estimate and G the global-route estimate. The rows of
release 1.0 come from these trials, and the last from
``build/grebe_bf/estimates/estimates.rpt`` of the release 1.1 build, which
gives by class:

==========  =======  =======  =======  =======
Class       P delay  G delay  P load   G load
==========  =======  =======  =======  =======
write bus   1.21     0.98     1.02     0.97
partial     1.69     1.24     1.22     1.09
sram        0.81     0.74     0.94     0.96
all         1.21     0.94     1.02     0.99
==========  =======  =======  =======  =======

The partials are the worst class with any values (2.67 of the delay with the
platform's values on the release 1.0 layout, 1.68 with the rules), because
they run over the tiles on M7 with few neighbours.

``make top-estimates`` times the saved database in a session of its own, as
the stage reports do. The flow's repair estimates the nets that it builds in
its own session, and on one such net of the release 1.1 build
(``net9895``, the first repeater of ``u_tile4/part_data[63]``, 76 um) the
tree stage's repair estimated 8.39 fF of wire where a new session on the
saved database estimates 16.78 fF by the same rules. The comparison above
therefore holds for the estimates of a new session, not for those of the
repair's nets inside the stage that built them; those were not sampled
further (the floorplan document, Repair and routing).

With the estimates alone (b12), the repeaters did not fall: 3,022 on the
write bus and 3,218 on the partials at global routing, against 2,919 and
3,996 in release 1.0. Repair sized them down instead, to 340 and 140 of
BUFx4, INVx3 or stronger (868 and 928 in release 1.0).

Placement
---------

A region for the sum tree at the south end of the spine (b13) raised slack
after placement from +36.0 to +70.9 ps and cut the trial global route's
overflow from 46 gcells to 4, but the partials' wire stayed about 300 um a
bit and their repeaters fell only from 3,030 to 2,984. In the middle of the
spine, level with the row channel, the region lay across the write bus's way
to the outer south pairs, whose paths then failed by 97.9 ps after placement.

The write-bus registers were tried in the middle of the spine (b14) and at
its south end, with the region of b13. The middle gave the best count of all
the trials, 2,198 repeaters and 231.8 mm of guides against 2,835 and 278.0 mm
in the north, and 2,000 fewer hold buffers, but its overflow came back in the
row channel (400 gcells in the trial route, 1,505 gcell edges after global
routing against 280). The south end gave 2,839 repeaters and 279.9 mm. The
registers stay in the north.

Strength
--------

Taken to the end with the estimates and the region and with the repeaters as
repair left them (b15), the layout lost up to 644 ps of setup under coupling:

::

   worst slack without coupling: 64.35 ps
   worst slack with coupling:    -492.97 ps
   endpoints timed: 22193; losing more than 5.0 ps: 22193; under 0.0 ps with coupling: 1741

The repeaters of both buses were then sized up to INVx4 or BUFx4 and kept
from later repair, after the clock tree's repair (b16) or before the tree
(b17). After the tree, the final layout held 10,592 hold buffers and its
worst setup slack with coupling was -322.8 ps. Before it, setup with coupling improved to
-219.8 ps, but hold with coupling failed by 16.6 ps on 75 endpoints, most of
them write-bus registers of the memory ports and reset registers of the
tiles, and the counts rose to 3,735 and 3,280.

Two trials on the placement's own steps were dropped. Without the repairs of
the timing-driven global placement the write bus took 3,414 repeaters and
the global route 1,115 gcell edges over. With INVx1 and INVx2 kept out of the
flow the buses' repeaters fell by 22% and 29% at global routing, but the hold
buffers rose from 8,425 to 12,992 and setup after placement failed by
57.2 ps.

Results
-------

Setup is at SS and hold at FF, from the stage reports (global routes, then
extracted wires). Coupling figures come from the crosstalk check on the final
layout. The repeater counts are those of the stage reports' bus lines, which
class a net by the register or tile pin behind its repeaters.

===========================  ===========  =========  =========  =========  ============
Figure                       release 1.0  b15        b16        b17        release 1.1
===========================  ===========  =========  =========  =========  ============
write-bus repeaters          2,919        2,835      2,877      3,735      2,862
of them BUFx4, INVx3 and up  868          425        2,877      3,276      902
partial repeaters            3,996        3,111      3,152      3,280      3,299
of them BUFx4, INVx3 and up  928          140        3,148      3,247      286
added cells                  18,421       17,627     19,683     16,850     12,630
hold buffers                 7,471        8,639      10,592     6,791      2,831
setup, global routes         .            +46.6 ps   +37.3 ps   +77.0 ps   +86.3 ps
overflow, global routes      439          280        250        8          48
setup, extracted             +74.2 ps     +64.3 ps   +47.6 ps   +88.7 ps   +101.7 ps
hold, extracted              +7.9 ps      +5.1 ps    +13.4 ps   +9.0 ps    +11.0 ps
setup with coupling          -236.5 ps    -493.0 ps  -322.8 ps  -219.8 ps  +5.91 ps
hold with coupling           +1.8 ps      -25.9 ps   -21.7 ps   -16.6 ps   +6.00 ps
===========================  ===========  =========  =========  =========  ============

Overflow counts gcell edges over capacity after the global router's last
iteration. The added cells reports give 2,909 and 3,849 bus repeaters for
release 1.0 and 2,858 and 3,216 for release 1.1, since they class a few cells
by their loads. Release 1.1 also carries the repair against coupling of the
run record Crosstalk on the final layouts, section Release 1.1, and the hold
changes of the floorplan document, so its column is not a trial of this
record. Its figures come from the stage reports of the build of revision
f44044d (``build/grebe_bf/grt/stage.rpt`` and ``eco/stage.rpt``), and its
overflow from the global route log (54 edges after the incremental routes of
the repair that follows).

Cause
-----

The repeaters are put in by the repair inside the timing-driven global
placement (8,876 cells named ``rebuffer`` in the release 1.0 run) and by
setup repair, not by the slew limit that the estimates feed. Under the
coupling terms the buses need their repeaters for delay: a 256-bit bus whose
bits all switch in one cycle loses about 70% of its wire delay to its
neighbours, so fewer or weaker repeaters lose setup with coupling, and
stronger ones speed the early edges until hold with coupling fails.

=======================  =================  =================  ==============================================
Attempt                  Best write bus     Best partials      Why it missed
=======================  =================  =================  ==============================================
estimates by the rules   3,022 (b12)        3,218 (b12)        repeaters are set by timing repair, not by the
                                                               estimate
placement                2,198 (b14)        2,984 (b13)        middle registers overflow the row channel by
                                                               1,505 gcell edges
strength                 2,877 (b16)        3,152 (b16)        sized repeaters fail hold with coupling, 3,414
                                                               without the placement's repair, small cells
                                                               kept out fail setup and add hold buffers
=======================  =================  =================  ==============================================

Kept and dropped
----------------

Release 1.1 keeps the estimates: the fitted values of ``flow/top/wire_rc.tcl``,
the extraction rules set in the tools folder's hook, ``make top-estimates``
(``flow/top/estimate_check.tcl``) and the stage reports' bus lines
(``flow/top/bus_figures.tcl``). The sum tree region is not kept, since it
failed the crosstalk check together with the other changes (-5.5 ps of setup
with coupling with the estimates, -5.9 ps without them). The sizing before
the tree is not kept, since it made hold with coupling fail (-16.6 ps in
b17). The sign-off command was not run on the trial layouts.
