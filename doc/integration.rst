Integration notes
=================

The slice ``grebe_bf`` is delivered as a hard macro of 496.368 x 310.230 um.
The chip places four copies, one for each group of 64 subarray channels. Each
copy is independent, and the copies share only the clock, the reset, the scan
enable and the supplies. Every figure below is taken from the final layouts of
both levels and from their sign-off runs in the clean sign-off run of
release 1.1 at revision 4c22f1f, and from ``make views`` of that revision
(the run record Release 1.1 runs). Its layouts are byte for byte those of
the first release 1.1 candidate, f44044d.

Hand-off views
--------------

``make views`` builds every view from the committed sources into
``build/handoff/``, with a manifest of their checksums and the revision. No
view is committed.

================================  ============================================
View                              Content
================================  ============================================
``grebe_bf.gds``                  layout, with the tiles and SRAM views merged
``grebe_bf.lef``                  abstract: outline, pins, obstruction to M8,
                                  supply pins on M9
``grebe_bf_slow.lib``             timing model at SS, 0.63 V, 100 C
``grebe_bf_fast.lib``             timing model at FF, 0.77 V, 0 C
``grebe_bf_typical.lib``          timing model at TT, 0.70 V, 25 C
``grebe_bf.v``                    final netlist, tiles and SRAMs as cells
``grebe_tile.v``                  final netlist of the tile
``grebe_bf.slow.spef``            extracted parasitics of the top, SS
``grebe_bf.fast.spef``            extracted parasitics of the top, FF
``grebe_tile.slow.spef``          extracted parasitics of the tile, SS
``grebe_tile.fast.spef``          extracted parasitics of the tile, FF
``grebe_bf.func.sdc``             constraints of the functional mode
``grebe_bf.shift.sdc``            constraints of the scan shift mode
``grebe_bf.pins.csv``             pin plan, one row a pin: name, direction,
                                  layer, centre x and y, edge and hub lane
``grebe_bf.power.txt``            SRAM power view, 3.5 mW per SRAM as an
                                  estimate, and the workload's power by group
================================  ============================================

Each Liberty view is written by a timer run of its own with one corner loaded,
from the SDC without its driving-cell lines, so that the fast view carries the
fast clock-to-output delays. The kit has one set of extraction rules, so the SS
and FF parasitics of a level hold the same wires and differ only in the corner
they are read at.

Both constraint views are written by the timer from the final layout with the
mode's constraints loaded. The port budgets, which the interface specification
counts from the mean clock arrival at the slice's registers, stand in them as
port delays with ``-reference_pin`` on the clock pin of a register clocked at
that mean, so the views are plain SDC and need no procedure of their own.

Pins
----

Every signal pin is on the south edge, on M5, in one field from x = 190.572 to
305.772 um, in the hub's frozen order, as the floorplan document tabulates.
Input lane k stands beside output lane k, lanes 0 to 15 run west to east, and
the tags, handshakes, clock, reset and scan ports are at the west end. The
south edge of each copy must face the hub.

Clock
-----

``clk`` is the only clock, 1.0 GHz in function and 100 MHz in scan shift. The
port budgets count from the mean clock arrival at the slice's registers. The
Liberty views give every port arc from the ``clk`` pin, so the insertion delay
of the slice is already inside them. The chip's clock tree must take each
copy's ``clk`` pin as a sink with the mean register arrival below as its
insertion, and the hub registers that face a copy must be clocked at that
arrival. The four copies are identical, so equal arrivals at their ``clk``
pins balance them against one another.

============================================  ==========  ==========  ==========
Figure                                        SS          TT          FF
============================================  ==========  ==========  ==========
``clk`` pin capacitance (fF)                  8.27        8.36        8.50
insertion in the view, minimum (ps)           302.7       233.9       194.9
insertion in the view, maximum (ps)           476.0       362.7       298.4
mean arrival at the top's registers (ps)      444.1       334.0       271.7
top's registers, earliest to latest (ps)      422 to 469  318 to 359  259 to 297
port registers from the mean, stage report    14.8        11.4        10.5
(ps)
tile's own mean insertion (ps)                167.6       125.9       102.1
============================================  ==========  ==========  ==========

The view carries its insertion as the minimum and maximum clock tree paths of
``clk``, which a timer reads as the internal clock latency of the macro. The
figures hold for a rising edge at the smallest slew of the view's table. The
pin capacitance, the insertion and the tile's insertion come from
``make views`` (``build/grebe_bf/views/integration.txt``), and the register
arrivals from the top's stage report after its repair round, both on the final
layout of the clean sign-off run. The port registers' figure is the largest
distance of a register on a port path from the mean arrival, as that stage
report gives it at each corner. The sign-off command's clocks check measures
the same distance its own way and reports 11.2 ps at the top. The tiles'
registers are clocked to the top's mean within -19.6 to +21.1 ps at SS, as
the floorplan document gives under Clock tree.

Timing views
------------

Each Liberty view bounds two timers on the routed slice: the place-and-route
timer that writes the view and the open static timer that sign-off uses.
Every setup and hold table and every late clock-to-output table holds the
larger of the two values, and every early clock-to-output table the smaller.
The views follow neither timer alone, because the writer misses some paths
and the two timers differ on one early arc for a reason not traced:

- The writer forms an input's checks from the paths that its own search
  finds, and that search leaves out paths through an arc between two outputs
  of one cell (the kit's full adders time ``SN`` from ``CON``). The worst
  path from ``out_ready`` takes such an arc in the output FIFO's count, so
  the written setup of ``out_ready`` lies up to 11.8 ps below static timing
  (SS).
- The writer's timer reads one early arc on ``out_ready``'s hold path shorter
  than the open timer (an AO33x2 in the same count whose ``A1`` and ``B1``
  share a net, 35.6 against 43.8 ps at SS), so the written hold of
  ``out_ready`` lies 3.7 to 8.3 ps above static timing. With ``A1`` and
  ``B1`` on one net the arc takes at least 50.8 ps at SS in a
  transistor-level simulation of the cell (48.3 ps with the early derate),
  so both timers are early on it and both holds are safe. The hold tables
  keep the writer's larger values. Why the writer's timer gives 35.6 ps is
  not traced.

Static timing of the layout is measured with the same libraries, parasitics
and constraints as the view, at every column of every table and at the
midpoints between columns, for each port. Where linear interpolation between
two columns would still fall on the optimistic side of static timing at a
point timed between them, both columns are moved by the shortfall. A table
moves in every row by the shift of its first row, which is the view's own
clock transition. The written early times stand in timing groups of their
own, so the early and late sides of an output are bounded separately.
Outputs are timed without the constraints' derate, since the clock-to-output
tables carry none.

The correction in the views run of the revision after release 1.1 (the run
record Timing views bounding both timers) gave:

==========================================  ==========  ==========  ==========
Figure                                      SS          TT          FF
==========================================  ==========  ==========  ==========
check tables raised, of 1,208               681         660         690
largest raise of a check table (ps)         11.75       5.39        3.67
late output tables raised, of 594           514         514         514
largest raise of a late output table (ps)   22.55       22.64       22.11
the same at loads up to 50 fF (ps)          1.04        1.19        1.26
early output tables lowered, of 594         594         591         592
largest lowering of an early table (ps)     0.79        0.99        0.67
==========================================  ==========  ==========  ==========

The largest raise of a check table is ``out_ready``'s setup. Most other check
tables are raised by less than 2 ps, between their columns. At loads beyond
50 fF the writer gives the scan-line and scan outputs (``out_data``,
``scan_out``) up to 22.6 ps less delay than static timing. The tile's views, which the top's flow
and sign-off read as written, are corrected the same way into copies that
only their own check reads. In the tile no table moved by more than
1.35 ps.

Reset
-----

``rst_n`` is synchronous and active low and must be held low for at least four
cycles. It is registered at the port and pipelined through two more stages to
every unit and tile. A reset clears the input and skid registers,
``in_error``, the frame state, any waiting commit and the configuration beats
held behind it, the ring, the pending and active banks of every tile, the
tiles' windows in flight, the sum tree and the output FIFO. Blocks not yet
taken are lost. The memory is then cleared to zero, one word of every SRAM a
cycle.

With R the first edge at which ``rst_n`` is sampled high again, the clear
issues word addresses 0 to 63 at edges R+2 to R+65, and ``in_ready`` is high
from edge R+67. The first beat can therefore be transferred at edge R+68. A beat
offered earlier waits. The testbench measures the same 67 cycles in every
case.

After every reset the hub must send the full table again, followed by a
commit. Until the copy is made the active table is zero, and every output
sample is zero. The table is written as ring words, whose layout the interface
specification gives under Configuration registers.

========================  =========  ============================================
Addresses, each tile      Words      Content
========================  =========  ============================================
0 to 7                    8          BASE and STEP of local channel 0 to 7
8 to 27                   20         WEIGHT of scanlines 2p and 2p+1, p = 0 to 19
========================  =========  ============================================

The eight tiles take 224 ring words, which fill 28 configuration beats of
eight slots. The commit (``in_tag[9]``) can be set on the last of them.

Scan
----

There are 32 chains, ``scan_in[k]`` to ``scan_out[k]``. Chain k runs through a
segment of the top's flops, then through chain k mod 4 of tile k div 4, and
from the tile's ``scan_out`` through buffers only to ``scan_out[k]``. The
lengths were counted on the final netlists of both levels.

=====  ===========  =======  ==========  ==========  =====  ========
Chain  Top segment  Tile     Tile chain  Tile flops  Flops  Data out
=====  ===========  =======  ==========  ==========  =====  ========
0      214          u_tile0  0           1,110       1,324  true
1      215          u_tile0  1           1,111       1,326  true
2      214          u_tile0  2           1,110       1,324  true
3      215          u_tile0  3           1,111       1,326  true
4      214          u_tile1  0           1,110       1,324  true
5      215          u_tile1  1           1,111       1,326  true
6      215          u_tile1  2           1,110       1,325  inverted
7      215          u_tile1  3           1,111       1,326  true
8      214          u_tile2  0           1,110       1,324  true
9      215          u_tile2  1           1,111       1,326  true
10     214          u_tile2  2           1,110       1,324  true
11     215          u_tile2  3           1,111       1,326  true
12     214          u_tile3  0           1,110       1,324  true
13     215          u_tile3  1           1,111       1,326  true
14     215          u_tile3  2           1,110       1,325  inverted
15     215          u_tile3  3           1,111       1,326  true
16     214          u_tile4  0           1,110       1,324  true
17     215          u_tile4  1           1,111       1,326  true
18     214          u_tile4  2           1,110       1,324  true
19     215          u_tile4  3           1,111       1,326  true
20     214          u_tile5  0           1,110       1,324  true
21     215          u_tile5  1           1,111       1,326  true
22     215          u_tile5  2           1,110       1,325  inverted
23     215          u_tile5  3           1,111       1,326  true
24     214          u_tile6  0           1,110       1,324  true
25     215          u_tile6  1           1,111       1,326  true
26     214          u_tile6  2           1,110       1,324  true
27     215          u_tile6  3           1,111       1,326  true
28     214          u_tile7  0           1,110       1,324  true
29     215          u_tile7  1           1,111       1,326  true
30     215          u_tile7  2           1,110       1,325  inverted
31     215          u_tile7  3           1,111       1,326  true
=====  ===========  =======  ==========  ==========  =====  ========

The scan flops (``SDFH``) have only ``QN``, so a bit is inverted at every
flop it passes. The tile chains also pass through inverters, an even number on
each (2, 16, 18 and 16 on chains 0 to 3), and the top segments through none. A
bit therefore leaves a chain of 1,324 or 1,326 flops true and a chain of 1,325
flops inverted.

``scan_en`` is held low in function and high in shift. Both constraint files
set it by case analysis, so sign-off never timed a change of it. ``make views``
times it on its own, with the final netlists of both levels linked flat and
each level's parasitics, in shift mode with ``scan_en`` switching at the
rising edge at the ``clk`` pin behind a ``BUFx4`` driver.

==================================================  ============  ============
Figure                                              SS            FF
==================================================  ============  ============
arrival on the worst setup path (ps)                1,691.2       867.3
settling needed before a capture edge at ``clk``    1,501.4       683.4
(ps)
arrival on the worst hold path (ps)                 28.1          16.0
hold slack if ``scan_en`` changes at an edge (ps)   -458.7        -285.1
==================================================  ============  ============

The settling time is the period less the worst setup slack, so it counts the
capture clock's insertion. The worst setup path at SS ends on the scan enable
of the clock gate of ``u_port2``'s write data, and at FF on a scan flop of
``u_tile3``. The worst hold path ends at both corners on the scan enable of a
sum-tree input register (``u_sum.data_in[46]``), which the tree clocks about
460 ps after the edge at the pin at SS. ``scan_en`` must therefore be stable
from 1.50 ns before each capture edge at the ``clk`` pin until 0.46 ns after
it. In a 10 ns shift cycle it can change at the falling edge of ``clk``. It
cannot change between two edges 1 ns apart.

Power
-----

One supply pair (``VDD``, ``VSS``) feeds the slice at its M9 straps, where the
chip's grid lands. The straps are also the supply pins of the abstract. They
run north to south over the core, from y = 1.071 to 309.159 um.

=====  ======  =========  ===========  =========  ===================
Net    Straps  Width, um  Spacing, um  Pitch, um  First centre x, um
=====  ======  =========  ===========  =========  ===================
VSS    23      1.6        1.0          21.6       11.88
VDD    23      1.6        1.0          21.6       14.48
=====  ======  =========  ===========  =========  ===================

The static drop limit of 3% per rail belongs to the slice and is shared as
2.0% for the top and 1.0% for the tile. It is measured from ideal supplies at
the M9 pins, so the drop of the chip's own grid up to those pins must be added
on top.

=====  =====  ============  ============
Level  Limit  VDD           VSS
=====  =====  ============  ============
top    2.0%   1.49%         1.38%
tile   1.0%   0.29%         0.30%
=====  =====  ============  ============

The sign-off run of the top reads 181.3 mW at TT on the workload at 1 GHz
(182.0 mW in release 1.0).
Every SRAM is assumed to draw 3.5 mW, 56 mW in all, because the SRAM views are
abstract and their Liberty is typical only. That estimate is counted in
addition to the power tables of the SRAM's Liberty. The power view
(``grebe_bf.power.txt``) gives the same groups. Beside them it gives the
figure for the chip's power budget, the slice with every SRAM at the 3.5 mW
estimate alone, which is the sign-off total less the SRAMs' Liberty power.
In release 1.1 it is 134.0 mW, an estimate like the SRAM power it rests on.

=========================================  =======
Group                                      mW
=========================================  =======
tiles, 8.421 each from the tile's own run  67.4
SRAMs, estimate of 3.5 each                56.0
SRAMs, from their Liberty tables           47.3
top's own logic                            7.7
clock buffers and gates of the top         3.0
total                                      181.3
chip's budget, SRAMs at the estimate       134.0
alone (estimate, release 1.1)
=========================================  =======

Keep-outs
---------

The abstract obstructs M1 to M8 and the threshold-voltage layers (``LVTN``,
``LVTP``, ``RVTN``, ``RVTP``, ``SLVTN`` and ``SLVTP``) over the whole
outline. M8
carries the slice's own mesh along the rows. M9 holds nothing but the supply
straps, which are the abstract's supply pins, so M9 is left open: the chip may
route M9 over the slice clear of the straps, and joins the supply on them. The
signal pins lie on the south edge inside the M5 obstruction, 0.192 um deep,
and are reached from the south, where the hub stands: the south edge of each
copy faces the hub.

Sign-off coverage
-----------------

Both levels passed sign-off. The runs checked timing in both modes at SS, TT
and FF, electrical limits, the clock tree, the power grid and its static drop,
power on the workload, routing, DRC and LVS, equivalence with the RTL, and the
testbench on the RTL and on the final netlists. The table gives what they left
out, and where else it was covered.

====================  ============================================================
Item                  Extent
====================  ============================================================
SRAM timing           The SRAM has only a typical view, derated by 10% at every
                      corner. Read timing rests on it and is an estimate.
SRAM power            3.5 mW per SRAM is an estimate, and so is the static drop
                      that rests on it.
DRC                   The top's run covered 320 of the die's 1,600 windows and the
                      tile's 36 of its 70. 143,618 markers of 14 stock rules in the
                      top were not judged, and the SRAMs are abstract views.
antenna               The kit has no antenna rules, so no check ran.
LVS                   The kit has no LVS deck. Metal and vias were traced to the
                      cell pins without device extraction, the SRAMs as their LEF
                      pins and the tiles to their pins.
parasitics            One set of extraction rules serves SS and FF.
static drop           Static only, with ideal supplies at the pins. No dynamic drop
                      was computed.
power                 The activity comes from a simulation without cell delays,
                      so glitch power is left out.
tiles in timing       Sign-off timed the tiles by their Liberty views. A flat
                      check with each tile's parasitics gave +39.1 ps of setup at
                      SS and +10.7 ps of hold at FF.
crosstalk             Sign-off timing has no coupling terms. The project's own
                      check timed the final layouts of release 1.1 (the clean
                      run of revision 4c22f1f) with the router's coupling
                      terms, setup at SS and hold at FF. Both levels pass. Setup with
                      coupling is +2.49 ps in the tile and +5.91 ps at the top
                      (+39.09 and +101.72 ps without), and hold +4.23 and
                      +6.00 ps (+10.65 and +10.96 ps without). Every setup
                      endpoint loses more than 5 ps to coupling. Coupling inside
                      the tiles was timed in the tile's run only, and coupling
                      between the top's wires and a tile's own wires in
                      neither.
equivalence           Compared in function mode with the scan data held at 0. The
                      shift path was simulated on all 32 chains by the project's
                      scan shift check.
``scan_en``           Set by case analysis, so its changes were not timed.
                      `Scan`_ gives them from a run of its own.
Liberty views         The views' check times one port of each class in each view,
                      in the writer's view and on the routed slice, at every
                      column and midpoint of an input's tables and at the loads
                      of an output's. No point lies more than 0.01 ps on the
                      optimistic side of static timing, and none more than
                      2 ps or 2% beyond the more pessimistic of the two timers.
                      The arcs carry no derate, so the chip's own derate must
                      apply to them.
====================  ============================================================
