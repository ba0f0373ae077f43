Timing views bounding both timers
=================================

The Liberty views of release 1.1 (revision 4c22f1f) set each input check
table that lay more than 0.5 ps from static timing to static timing, lowering
as well as raising. That lowered ``out_ready``'s hold tables by 3.67 to
8.31 ps to the open timer's values, and the hold tables of 56 and 24
``in_data`` inputs by up to 0.79 ps. The views' check then ran the same open
timer on the same netlist, parasitics and constraints, so it only tested
interpolation between columns just written from it.

The correction now makes every view bound both timers. Setup, hold and late
clock-to-output tables take the larger of the writer's value and static
timing at every column, early clock-to-output tables the smaller, and
columns are moved further where interpolation between them would fall on the
optimistic side of static timing at a point timed there. The check fails a
view that is more than 0.01 ps optimistic against static timing at any
sampled point, or more than 2 ps or 2% beyond the more pessimistic of the
writer's view and static timing.

Both were run on the writer's views and the final layouts of the clean
release 1.1 run (the run record Release 1.1 runs), copied into a new build
folder so that no layout or view session ran again. The correction ran
through ``make`` with the written views, the measurement chunks and their
points taken as they stood (``-o``), and the checks as ``make
top-liberty-check``, ``make tile-liberty-check`` and ``make
liberty-check-selftest``.

Output tables
-------------

The writer puts an output's early clock-to-output times in a timing group of
its own, marked by an ``sdf_cond``, so the two sides of every output are
bounded separately. Two properties of the open timer decide how an output is
measured:

- The clock-to-output tables carry no derate, so outputs are timed with the
  constraints' derate removed.
- With a net's parasitics read, the timer keeps the port load that they were
  reduced with and takes a later ``set_load`` only where it is larger, in
  place of the load and the wire. On a tile output with 0.654 fF of wire,
  loads of 0 to 10.5 fF all gave the arrival of the constraints' 10 fF, and
  20 fF gave a load of 20.000 fF. The outputs are therefore timed one load
  at a time, each pass with the parasitics read again, which gives the load
  and the wire (20.654 fF).

The load axis of a written table counts the output pin's own capacitance
(its first column equals it), and the timer adds that capacitance to a load
set on the view's pin. Each column is therefore timed on the layout at its
value less the pin's capacitance.

Correction
----------

=========================================  ===========  ===========  ===========
Top, ``build/grebe_bf/views/arcs``         SS           TT           FF
=========================================  ===========  ===========  ===========
check tables raised, of 1,208              681          660          690
largest raise of a check table (ps)        11.75        5.39         3.67
late output tables raised, of 594          514          514          514
largest raise of a late table (ps)         22.55        22.64        22.11
the same, loads up to 50 fF (ps)           1.04         1.19         1.26
early output tables lowered, of 594        594          591          592
largest lowering of an early table (ps)    0.79         0.99         0.67
=========================================  ===========  ===========  ===========

=========================================  ===========  ===========  ===========
Tile, ``build/grebe_tile/views/arcs``      SS           TT           FF
=========================================  ===========  ===========  ===========
check tables raised, of 1,984              1,154        1,801        1,039
late output tables raised, of 342          340          299          311
early output tables lowered, of 342        270          329          278
largest move of any table (ps)             1.35         0.86         0.60
=========================================  ===========  ===========  ===========

The largest raise of a check table at every corner is ``out_ready``'s setup,
which the writer leaves short by the full adders' arc between two outputs.
Most other check tables were raised by less than 2 ps, at the points between
their columns. At loads beyond 50 fF the writer gives the scan-line and scan
outputs (``out_data``, ``scan_out``) up to 22.6 ps less delay than static
timing. ``out_ready``'s hold tables keep the
writer's values, which lie above static timing by:

========================  ==============  ==============  ==============
Hold of ``out_ready``     SS              TT              FF
========================  ==============  ==============  ==============
rising input              6.58 to 6.91    0.13 to 0.37    0.06 to 0.07
falling input             8.30 to 8.31    5.16 to 5.17    3.66 to 3.67
========================  ==============  ==============  ==============

Figures in ps, over the columns of each table. The report of each corner
ends, for example::

   build/handoff/grebe_bf_slow.lib.new: 681 of 1208 input check tables raised to bound static timing of the layout, 527 left as written; 514 of 594 late output tables raised and 594 of 594 early output tables lowered
   build/grebe_tile/views/arcs/grebe_tile_slow.lib: 1154 of 1984 input check tables raised to bound static timing of the layout, 830 left as written; 340 of 342 late output tables raised and 270 of 342 early output tables lowered

Checks
------

The checks passed at both levels, at SS, TT and FF, and the self-test failed
the check on both bad views, each for its own reason (run times 8, 11 and
5 minutes)::

   PASS: liberty-check tile, 932 points of 84 arcs bound static timing (at most 0.000 ps optimistic, limit 0.01 ps) and lie at most +0.380 ps beyond the more pessimistic timer (typical rd_data_even[0] hold_fall at 80, limit 2 ps or 2%)
   PASS: liberty-check top, 1160 points of 108 arcs bound static timing (at most 0.001 ps optimistic, limit 0.01 ps) and lie at most +1.512 ps beyond the more pessimistic timer (typical out_data[0] clock_to_output_max_rise at 45.8719, limit 2 ps or 2%)
   tile slow seq_run sequencer setup_rise 2.5 7.235 8.235 8.160 -0.925 -1.000 optimistic FAIL
   FAIL: liberty-check tile, of 312 points 15 optimistic against static timing and 0 too pessimistic, 0 missing
   tile slow seq_run sequencer setup_rise 0 17.250 7.250 7.174 +10.076 +10.000 pessimistic FAIL
   FAIL: liberty-check tile, of 312 points 0 optimistic against static timing and 15 too pessimistic, 0 missing
   PASS: liberty-check-selftest, tile-liberty-check failed on both bad views, each for its own reason

A report line gives the point, the corrected view, the written view and
static timing, the margin over static timing and the excess over the more
pessimistic timer. ``out_ready``'s hold now passes 8.31 ps above static
timing at SS, where the check of release 1.1 had passed it 0.18 ps above::

   top slow out_ready tag_handshake setup_rise 20 -39.210 -50.940 -39.436 +0.226 +0.226 PASS
   top slow out_ready tag_handshake hold_fall 20 318.690 318.690 310.379 +8.311 +0.000 PASS

A first tile check, before the correction also bounded the points between
columns that other tables of a port add, failed 7 of 968 points by 0.014 to
0.046 ps on the late rise of ``scan_out[0]`` and ``ring_out_data[0]``, at
loads where the rise table interpolates between columns of its own (5.1 and
9.5 fF) and at 10 fF. The correction was extended to those points, and the
output samples were cut to the tables' columns, since 10 fF was not timed by
the correction then. Release 1.3 samples and corrects them again (section
Sampling at the constraints' loads and between columns).

Before and after
----------------

==========================================  ======================  ======================
Figure                                      Release 1.1             Now
==========================================  ======================  ======================
views follow                                static timing           the larger of both
                                                                    timers (early: smaller)
``out_ready`` hold at SS against static     +0.18 ps                +6.58 to +8.31 ps
timing
check tables lowered to static timing       58 (SS), 25 (TT),       none
                                            1 (FF)
output tables moved, SS                     none                    514 late, 594 early
points the top's check samples              108 (at 30 ps, 10 fF)   1,160
check's limits                              0.5 ps or 1%, both      0.01 ps optimistic,
                                            sides                   2 ps or 2% pessimistic
==========================================  ======================  ======================

The AO33x2 arc
--------------

On ``out_ready``'s hold path the writer's timer times the fall from ``B2`` to
``Y`` of an AO33x2 (``_27668_``, RVT, whose ``A1`` and ``B1`` share a net) at
35.6 ps at SS, and the open timer at 43.8 ps, with an input slew of 35.8 ps
and a load of 0.53 fF. The kit's Liberty gives that arc six conditional
tables, one for each state of ``A1`` to ``A3`` that lets ``B2`` through. At
that slew and load they read (extrapolated below the first load column):

==============================  ==========
Condition                       Fall (ps)
==============================  ==========
``A1 A2 !A3``                   63.66
``A1 !A2 A3``                   60.76
``A1 !A2 !A3``                  50.95
``!A1 A2 A3``                   57.64
``!A1 A2 !A3``, ``!A1 !A2 A3``  48.88
``!A1 !A2 !A3``                 46.08
==============================  ==========

The open timer takes the least of them, 46.08 ps, which with the early derate
of 0.95 is its 43.8 ps. That table holds for ``A1`` low, which cannot occur
while ``B1`` is high on the same net, and the least table that can occur is
50.95 ps (48.4 ps derated). Both timers therefore time this arc early
against the cell's own tables, the writer by 12.8 ps and the open timer by
4.6 ps, so both hold values of ``out_ready`` are pessimistic for this arc.
Why the writer's timer gives 35.6 ps, below every table of the arc, is not
traced.

A transistor-level simulation settles the arc itself. ``runs/spice/ao33x2_arc.py``
copies the kit's extracted netlist of the cell (RVT) into a work folder,
loads the kit's SS models (0.63 V, 100 C) in ngspice 45, drives ``B2`` down
with a 35.8 ps ramp (10 to 90%), loads ``Y`` with 0.53 fF, holds ``B1`` and
``B3`` high and steps ``A1`` to ``A3`` through the conditions, and measures
from 50% to 50%::

   A1 !A2 !A3   delay   50.84 ps  Y slew   15.68 ps
   A1 A2 !A3    delay   64.24 ps  Y slew   19.61 ps
   A1 !A2 A3    delay   61.27 ps  Y slew   19.20 ps
   !A1 !A2 !A3  delay   45.34 ps  Y slew   14.25 ps
   !A1 A2 A3    delay   58.09 ps  Y slew   18.80 ps

Each agrees with its Liberty table within 0.8 ps. With ``A1`` and ``B1`` on
one net the arc takes at least 50.84 ps, 48.3 ps with the early derate, so
the open timer's 43.8 ps and the writer's 35.6 ps are both early, and the
views' hold of ``out_ready``, the writer's, is the more pessimistic of two
safe values. The difference between the two timers stays open: its cause in
the writer's path timing is not traced.

What was not run
----------------

No layout or view session ran again, and neither ``make views`` nor ``make
signoff`` ran end to end, so the manifest was not rewritten; its line for
each Liberty view was tried on the new reports alone. The output loads are
sampled at the columns of an output's tables, not at the constraints' 10 fF,
which the correction did not time separately in release 1.2. The top's flow
and its sign-off timed the tiles by the writer's tile views, whose tables lie
within 1.35 ps of the corrected ones; since release 1.3 they read the
corrected ones. A second measurement of the tile at SS
and FF, started by a later ``make tile-view-arcs``, gave values identical to
the first, byte for byte.

Sampling at the constraints' loads and between columns
------------------------------------------------------

The check of release 1.2 sampled an output only at the columns of its
tables, so neither the constraints' own load of 10 fF nor any load between
two columns was checked. Inputs were sampled at their columns and midpoints,
and at a transition of 30 ps that was typed into the check rather than taken
from the constraints.

Both the correction and the check now read the constraints of both modes as
written, drivers included, in a short session on a wrapper that holds the
view's cell alone. The session lists the transition that the constraints'
driver gives at each input (rise and fall, early and late) and the load
outside each output's pin. At SS the inputs are driven with 9.6 to 59.1 ps in
the tile and 10.5 to 83.7 ps at the top, and every output carries 10 fF in
both modes. The correction times the layout at these points as well as at
the columns and midpoints of every table. Where a reader's interpolation, or
extrapolation beyond the outer columns, falls on the optimistic side of
static timing at such a point, both columns of that segment are moved. The
check samples each of its ports at the columns, the midpoints and the
constraints' points, and counts the points of each kind. A third self-test
lowers the late rise of ``scan_out[0]`` by 1 ps at the constraints' load
alone. A column is added there, and the columns on either side are raised
by 2 ps so that no other point becomes optimistic.

The runs used the views and layouts of the clean release 1.2 build, copied
into a new build folder, so no layout or view session ran again. The tile
was corrected with ``make tile-view-arcs HANDOFF_ARC_JOBS=2``, and the top
with ``make -j2`` on the three corrected views, with the written views taken
as they stood (``-o``). Then ``make tile-liberty-check``, ``make
top-liberty-check`` and ``make liberty-check-selftest`` were run. The new
check also ran on copies of the release 1.2 views.

==============================================  ===================  ===================  ===================
Figure                                          Release 1.2 check    New check,           New check,
                                                                     release 1.2 views    corrected views
==============================================  ===================  ===================  ===================
tile points (columns, between, constraints)     932                  1,384 (596, 560,     1,384 (596, 560,
                                                                     228)                 228)
tile, most optimistic point (ps)                +0.001               +0.001               +0.001
tile, most beyond the more pessimistic timer    +0.276               +0.276               +0.276
(ps)
top points (columns, between, constraints)      1,132                1,632 (712, 632,     1,632 (712, 632,
                                                                     288)                 288)
top, most optimistic point (ps)                 +0.001               +0.001               +0.001
top, most beyond the more pessimistic timer     +2.950               +6.515               +6.515
(ps)
self-tests, each failing for its own reason     2                    .                    3
==============================================  ===================  ===================  ===================

The views of release 1.2 already bound static timing at every new point of
the ports that the check samples. At the constraints' points the least
margin over static timing is +0.001 ps in the tile and +0.003 ps at the top.
The new correction moves few tables, all of them by less than 0.12 ps:

=============================================  ==========  ==========  ==========
Correction                                     SS          TT          FF
=============================================  ==========  ==========  ==========
tile points timed (release 1.2: 9,092 at SS)   11,247      11,187      11,028
tile tables changed from release 1.2, of       92          91          15
2,668
largest change in the tile (ps)                0.09        0.05        0.04
top points timed (release 1.2: 7,260 at SS)    8,765       8,385       8,363
top tables changed from release 1.2, of 2,396  81          106         105
largest change at the top (ps)                 0.07        0.11        0.06
tables moved for a constraints' point, tile    692         152         320
tables moved for a constraints' point, top     422         222         430
=============================================  ==========  ==========  ==========

The largest move owed to a constraints' point is 0.56 ps (``scan_in[31]``
setup, falling input, top at SS). The 6.5 ps beyond the more pessimistic
timer at the top lies at 137.8 fF on the late fall of ``in_ready`` at FF,
midway between columns at 91.7 and 183.9 fF. The writer's table lies 13.0 ps
below static timing at the outer column, and raising that column carries
half of it to the midpoint. The limit there is 2% of 506 ps, so the point
passes, as it did in the check of release 1.2 views. The checks passed::

   PASS: liberty-check tile, 1384 points of 84 arcs (596 at columns, 560 between columns, 228 at the constraints' loads and transitions) bound static timing (at most +0.001 ps optimistic, fast ring_out_data[0] clock_to_output_min_fall at 21.68, column, limit 0.01 ps) and lie at most +0.276 ps beyond the more pessimistic timer (slow part_data[0] clock_to_output_max_rise at 86.5776, column, limit 2 ps or 2%)
   PASS: liberty-check top, 1632 points of 108 arcs (712 at columns, 632 between columns, 288 at the constraints' loads and transitions) bound static timing (at most +0.001 ps optimistic, typical out_valid clock_to_output_min_fall at 0, column, limit 0.01 ps) and lie at most +6.515 ps beyond the more pessimistic timer (fast in_ready clock_to_output_max_fall at 137.794, between, limit 2 ps or 2%)
   tile slow scan_out[0] scan clock_to_output_max_rise 10 constraint 289.608 290.531 290.420 -0.812 -0.923 optimistic FAIL
   FAIL: liberty-check tile, of 488 points (208 at columns, 204 between columns, 76 at the constraints' loads and transitions) 1 optimistic against static timing and 0 too pessimistic, 0 missing
   PASS: liberty-check-selftest, tile-liberty-check failed on all 3 bad views, each for its own reason

The seq_run cases of the self-test failed as before, on 19 of 468 points
each. Run times were 88 minutes for the tile's correction and 111 minutes
for the top's, two sessions at a time for each while both ran. The checks
took 20 minutes at each level with two threads, and the self-test
19 minutes.

Neither ``make views`` nor ``make signoff`` ran end to end, so the manifest
was not rewritten. The clock port's own transition from the constraints'
driver (30 to 37 ps in the tile at SS) is not sampled. Every table is still
corrected and checked in its first row, at no clock transition, and its
other rows move with it.
