Release 1.3 runs
================

The release 1.3 work changed the tile (every clock net spaced, hold on delay
cells, threshold-voltage recovery, the derived read-data budgets), the top
(every clock net and the upper tiles' scan outputs spaced, the corrected tile
views as its input, new repair-round settings and a clock repeater stage),
the views' sampling, the crosstalk check, a new clock-coupling check and the
integration notes. The tile's flow runs are in the run record Tile power,
section Release 1.3. This record gives the top's development runs and the
clean sign-off runs. All runs used 6 threads for the flows and 8 for
``make signoff``.

Top development runs
--------------------

Each run is the top's flow on the release 1.3 tile, from the revision's
working tree. Slack with coupling is the routed round's own (flow
extraction, router's timer) unless the crosstalk check is named; the
crosstalk check here is the reworked one, on a sign-off run with
``--only timing`` of the same layout.

==========================================  =========  ==========  ==========  ===========  ==========================
Run                                         Setup SS   Coupled SS  Sign-off    Top cells    Note
                                            (round)    (round)     setup/hold  added
==========================================  =========  ==========  ==========  ===========  ==========================
corrected tile views, clock nets spaced     +101.4     +13.3       .           .            stuck on ``scan_out[30]``
scan outputs spaced                         +76.2      +8.5        .           .            rounds oscillate
coupled setup margin 25 ps, four rounds     +76.9      +11.0       +89.4/+6.7  12,233       check: setup +19.24,
                                                                                            hold FF -1.51 ps
coupled hold margin 12 ps                   +85.4      +11.0       +96.9/+7.8  13,790       check passes: +33.40,
                                                                                            +20.60, +5.85 ps
==========================================  =========  ==========  ==========  ===========  ==========================

``scan_out[30]``, from ``u_tile7``, runs about 520 um from the tile's north
pins to its port on the south edge through nine BUFx12f repeaters, and loses
85 ps to coupling in the router's timer. Double spacing on those nets and a
larger area trade in the repair (a trial of the router's own setting,
dropped because it changed nothing) did not move it past +11 ps. With
sign-off's constraints the router's timer takes the output's port reference
at the reference register's early arrival, which sign-off's timer does not,
so the crosstalk check judges outputs at sign-off's slack less their loss
(the run record Crosstalk on the final layouts).

With a coupled hold margin of 3 ps the check found hold with coupling at FF
at -1.51 ps on nine SRAM read-data endpoints into ``u_port6`` and
``u_port2``: sign-off's extraction reads those paths up to 9.4 ps faster
than the flow's. A margin of 12 ps passed the check but added 1,557 top
cells.

Clean runs
----------

Clean sign-off at 266f400 (stopped)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first clean ``make signoff`` of the candidate, with the coupled hold
margin of 12 ps, built a different top: the views' new sampling changed the
corrected tile views that the top reads. Its round on the tables repaired 342
slews and, rerouted, left hold at -9.0 ps at FF (-24.0 ps with coupling on
438 endpoints), and the FF rounds with coupling inserted 2,673 and 817 hold
buffers::

   utilization 53.3%, 32536 cells, SLVT 14.5%, 7332 hold buffers
   fast SRAM 5 even lead -34.0 ps below 30 ps (line 318)
   FAIL: sram-lead, 4 of 32 SRAM leads outside the band in build/grebe_bf/eco/stage.rpt

The run was stopped during the top's sign-off, and the margin went back to
3 ps.

Clean sign-off at fad988b (stopped)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the 3 ps margin the FF rounds still started from -24.0 ps and inserted
hold buffers on 3,118 and then 956 rerouted nets; the top ended with 31,023
cells, 5,928 of them hold cells (16,799 added by the flow). The tile passed
(``SIGNOFF PASS grebe_tile: 27 passed``), and so did every tile check but
the clock-coupling bound::

   PASS: crosstalk grebe_tile setup at slow, worst slack 28.61 ps with coupling (53.47 ps without, sign-off 53.51 ps, ...)
   PASS: crosstalk grebe_tile hold at slow, worst slack 5.70 ps with coupling (12.08 ps without, sign-off 11.95 ps, ...)
   PASS: crosstalk grebe_tile hold at fast, worst slack 3.76 ps with coupling (7.92 ps without, sign-off 7.91 ps, ...)
   PASS: liberty-check tile, 1376 points of 84 arcs (600 at columns, 548 between columns, 228 at the constraints' loads and transitions) ...
   flat-timing setup at the slow corner: PASS, worst slack 50.6 ps, total negative slack 0.0 ps
   flat-timing hold at the fast corner: PASS, worst slack 0.5 ps, total negative slack 0.0 ps
   FAIL: clock-coupling-top, late factor 3.5, early factor -0.5; slow setup -29.94 ps (plain +101.86), hold -93.01 ps (plain +31.77); fast setup +228.15 ps (plain +293.23), hold -103.42 ps (plain +0.46)
   FAIL: sram-lead, 6 of 32 SRAM leads outside the band in build/grebe_bf/eco/stage.rpt

The top's sign-off failed two checks before it was stopped::

   FAIL  electrical   7 of 13 items passed, 323 s
           fail slew/func/SS: 1 pins over; worst sram_5_clock_buffer/A 0.3546 ns (at most 0.32)
   FAIL  slack        34 of 36 items passed, 325 s
           fail hold/func/FF: -0.002502 ns (at least 0), u_port5.data_q[161]$_DFF_P_/QN to u_port5.u_sram_odd.u_macro/wd_in[161]; 1 of 21918 endpoints miss, by 0.002502 ns in all

Its other checks that had ended passed (lock, size, structure, placement,
crossings, design, equiv, grid, bench, parasitics, corners, macros, rtl,
gatesim, coverage, power, exceptions, clocks, constrained, sdc, lvs, ir,
routing); drc, mutants, goals, levels and record had not ended. The leaf
``clknet_leaf_0_clk`` drives the hung clock buffers of SRAMs 4 and 5 and of
``u_tile4``, 403 um of wire at double spacing after the rounds rerouted it.
SRAM 5's clock arrived 95 ps later at FF than after the tree (233.6 against
328.4 ps), and SRAM 4's 59 ps later. The rounds do not repair clock nets,
so a stage after them now puts a repeater on each clock pin over 250 ps of
slew at SS (``flow/top/clock_eco.tcl``). On that run's database it placed
one repeater and gave::

   clock repeaters, before: setup 93.1 ps, tns 0.0 ps, hold 0.5 ps, hold tns 0.0 ps
   clock pins over 250 ps of slew: 1
     sram_5_clock_buffer/A 343.5 ps
   clock repeaters, after: setup 93.1 ps, tns 0.0 ps, hold 11.7 ps, hold tns 0.0 ps
   clock pins over 250 ps of slew after: 0

Clean sign-off at dba7ab6
~~~~~~~~~~~~~~~~~~~~~~~~~

A fresh clone of revision dba7ab6, with ``build/`` pointing at an empty
folder and the locked limits beside it, ran ``make signoff THREADS=8``. The
top's sign-off now starts once the tile's sign-off and the top's flow have
ended, with both levels' checks beside it. The tile and the top up to the
repair rounds were the same as in the run at fad988b; the clock repeater
stage placed one repeater, as on that run's database::

   revision dba7ab663fae8b1052ed4539fcd4f9353ceeabe2, 8 threads, started 2026-12-25T01:12:06Z
   pass tile-final (217 s)
   pass tile-views (22 s)
   pass tile-view-arcs (919 s)
   pass top-final (386 s)
   pass signoff-tile (834 s)
   SIGNOFF PASS grebe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   pass check-floorplan-top (5 s)
   pass check-floorplan-top-final (9 s)
   pass top-bitslice (8 s)
   pass sram-lead (13 s)
   pass sram-clock (1 s)
   pass scan-shift-top (312 s)
   pass flat-timing (34 s)
   FAIL clock-coupling-top (358 s)
   pass tile-liberty-check (1004 s)
   pass check-floorplan-tile-final (3 s)
   pass tile-bitslice (1 s)
   pass tile-bitslice-final (2 s)
   pass scan-shift-tile (39 s)
   pass fourstate (0 s)
   pass crosstalk-tile (22 s)
   FAIL clock-coupling-tile (253 s)
   pass signoff-bf (3562 s)
   SIGNOFF PASS grebe_bf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   pass crosstalk-top (44 s)
   signoff: 21 passed, 2 failed, ended 2026-12-25T02:45:24Z

The run took 93 minutes. The lock was compared at both levels. The
own checks::

   PASS: crosstalk grebe_tile setup at slow, worst slack 28.61 ps with coupling (53.47 ps without, sign-off 53.51 ps, 28.25 ps with coupling in the router's own port reference), 9086 of 9086 endpoints lose more than 5 ps (100.0%), sign-off's 100 worst at least 28.99 ps with coupling, limits: ...
   PASS: crosstalk grebe_tile hold at slow, worst slack 5.70 ps with coupling (12.08 ps without, sign-off 11.95 ps, 5.70 ps with coupling in the router's own port reference), 6367 of 9086 endpoints lose more than 5 ps (70.1%), sign-off's 100 worst at least 6.82 ps with coupling, limits: ...
   PASS: crosstalk grebe_tile hold at fast, worst slack 3.76 ps with coupling (7.92 ps without, sign-off 7.91 ps, 3.76 ps with coupling in the router's own port reference), 3583 of 9086 endpoints lose more than 5 ps (39.4%), sign-off's 100 worst at least 6.80 ps with coupling, limits: ...
   PASS: crosstalk-tile
   PASS: crosstalk grebe_bf setup at slow, worst slack 23.48 ps with coupling (101.87 ps without, sign-off 110.69 ps, -4.03 ps with coupling in the router's own port reference), 22215 of 22215 endpoints lose more than 5 ps (100.0%), sign-off's 100 worst at least 34.54 ps with coupling, limits: ...
   PASS: crosstalk grebe_bf hold at slow, worst slack 27.08 ps with coupling (30.68 ps without, sign-off 30.68 ps, 27.08 ps with coupling in the router's own port reference), 16573 of 22215 endpoints lose more than 5 ps (74.6%), sign-off's 100 worst at least 27.08 ps with coupling, limits: ...
   PASS: crosstalk grebe_bf hold at fast, worst slack 9.22 ps with coupling (11.17 ps without, sign-off 11.17 ps, 9.22 ps with coupling in the router's own port reference), 13942 of 22215 endpoints lose more than 5 ps (62.8%), sign-off's 100 worst at least 9.22 ps with coupling, limits: ...
   PASS: crosstalk-top
   FAIL: clock-coupling-tile, late factor 3.5, early factor -0.5; slow setup -12.32 ps (plain +50.61), hold -54.80 ps (plain +11.61); fast setup +163.77 ps (plain +202.14), hold -31.63 ps (plain +8.07)
   FAIL: clock-coupling-top, late factor 3.5, early factor -0.5; slow setup -27.92 ps (plain +101.86), hold -88.57 ps (plain +31.77); fast setup +243.77 ps (plain +293.23), hold -76.21 ps (plain +11.74)
   flat-timing setup at the slow corner: PASS, worst slack 50.6 ps, total negative slack 0.0 ps
   flat-timing hold at the fast corner: PASS, worst slack 8.1 ps, total negative slack 0.0 ps
   PASS: sram-lead, every SRAM leads its memory-port registers within the band at slow and fast (build/grebe_bf/eco/stage.rpt)
   PASS: liberty-check tile, 1376 points of 84 arcs (600 at columns, 548 between columns, 228 at the constraints' loads and transitions) bound static timing (at most +0.000 ps optimistic, slow rd_data_even[0] hold_fall at 80, column, limit 0.01 ps) and lie at most +0.368 ps beyond the more pessimistic timer (slow part_data[0] clock_to_output_max_fall at 15.5159, column, limit 2 ps or 2%)
   SCAN PASS 4 chains
   scan-shift: PASS
   SCAN PASS 32 chains
   scan-shift: PASS
   FOURSTATE PASS: 1204 cycles, 40 output blocks, 160 partial beats and 320 reads in u_tile0, no control output unknown after reset
   fourstate: PASS

The clock-coupling bound fails at both levels, the target that release 1.3
misses. The top's added cells are 16,800 (``make top-added-cells``), 5,928 of
them hold cells, against the target of 13,000.

Its ``make views`` was stopped before the top's views were written, when the
machine was shut down, and its build folder was lost.

Continuous integration (``bash .ci/run`` with an empty ``HOME``) on another
fresh clone of dba7ab6 gave ``ci: 10 passed, 0 failed`` in 12 minutes.

Clean sign-off at 5f61933, views and integration notes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision 5f61933 adds run records to dba7ab6 and keeps its layout revision.
A fresh clone of it, with ``build/`` pointing at an empty folder, ran
``make signoff THREADS=8`` again::

   revision 5f619330d6dff95a68ea9e4de44add8797ba9019, 8 threads, started 2026-12-25T03:07:36Z
   SIGNOFF PASS grebe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS grebe_bf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: 21 passed, 2 failed, ended 2026-12-25T04:55:34Z

It took 108 minutes (93 at dba7ab6). Every own check's verdict line
above came out the same, and the ``--record`` runs wrote ``runs/signoff.csv``
unchanged, so every recorded figure of both levels equals the run at
dba7ab6. The same clone then ran ``make -j14 views``::

   build/handoff/grebe_bf_slow.lib.new: 808 of 1208 input check tables raised to bound static timing of the layout, 400 left as written; 474 of 594 late output tables raised and 492 of 594 early output tables lowered
   build/handoff/grebe_bf_typical.lib.new: 902 of 1208 input check tables raised to bound static timing of the layout, 306 left as written; 474 of 594 late output tables raised and 593 of 594 early output tables lowered
   build/handoff/grebe_bf_fast.lib.new: 921 of 1208 input check tables raised to bound static timing of the layout, 287 left as written; 474 of 594 late output tables raised and 592 of 594 early output tables lowered
   PASS: pin plan of build/grebe_bf/final/grebe_bf.def keeps the hub order
   PASS: power view build/handoff/grebe_bf.power.txt.new, groups within 0.01 mW of the sign-off total
   PASS: build/handoff/grebe_bf.lef matches the DEF and the GDS
   build/grebe_tile/views/arcs/grebe_tile_slow.lib: 1044 of 1984 input check tables raised to bound static timing of the layout, 940 left as written; 335 of 342 late output tables raised and 275 of 342 early output tables lowered
   build/grebe_tile/views/arcs/grebe_tile_fast.lib: 1304 of 1984 input check tables raised to bound static timing of the layout, 680 left as written; 228 of 342 late output tables raised and 329 of 342 early output tables lowered
   build/grebe_tile/views/arcs/grebe_tile_typical.lib: 1255 of 1984 input check tables raised to bound static timing of the layout, 729 left as written; 272 of 342 late output tables raised and 260 of 342 early output tables lowered
   PASS: liberty-check top, 1664 points of 108 arcs (728 at columns, 648 between columns, 288 at the constraints' loads and transitions) bound static timing (at most +0.000 ps optimistic, slow in_data[0] setup_fall at 10, column, limit 0.01 ps) and lie at most +2.242 ps beyond the more pessimistic timer (fast out_valid clock_to_output_max_fall at 184.032, column, limit 2 ps or 2%)

It took 61 minutes, 35 of them in the top's views' check, which times its
sessions one after another.

``make integration-notes`` then wrote ``doc/integration.rst`` from that
build, as committed with release 1.3. The generator as it stood wrote no
notes from a run with failed steps, and this run fails the clock-coupling
bound at both levels, a target that the release misses. It now takes only
those two steps as failed, gives their figures in the notes (section
Sign-off coverage, crosstalk), and names the layout revision alone. On a copy
of the build's reports with ``flat-timing`` marked failed in the summary it
wrote nothing::

   FAIL: integration notes, the sign-off run failed flat-timing, which the notes do not list as missed

and on an unchanged copy it wrote the committed notes.

Clean sign-off, views and release bars at the release revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision fad39ba, tag ``release-1.3``, adds the notes of 5f61933's build,
their generator's change and these records to 5f61933, and keeps the layout
revision dba7ab6. A fresh clone of it, with ``build/`` pointing at an empty
folder and the locked limits beside it, ran ``make signoff THREADS=8``::

   revision fad39baca35eb07eface021244422c6d5cf4aa28, 8 threads, started 2026-12-25T06:08:31Z
   pass tile-final (254 s)
   pass tile-views (32 s)
   pass tile-view-arcs (973 s)
   pass top-final (430 s)
   pass signoff-tile (994 s)
   SIGNOFF PASS grebe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   FAIL clock-coupling-top (326 s)
   FAIL clock-coupling-tile (220 s)
   SIGNOFF PASS grebe_bf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   pass crosstalk-top (30 s)
   signoff: 21 passed, 2 failed, ended 2026-12-25T07:39:55Z

It took 91 minutes. Every verdict line of both sign-off runs and of the own
checks equals the run at 5f61933 but for the seconds, and the ``--record``
runs wrote ``runs/signoff.csv`` unchanged. While the top's sign-off ran, once
the check lanes had ended, the same clone made the top's three corrected
views (``make -j6 build/handoff/grebe_bf_slow.lib build/handoff/grebe_bf_fast.lib
build/handoff/grebe_bf_typical.lib``, 36 minutes), and after it
``make -j14 views`` (21 minutes), which made the rest::

   PASS: pin plan of build/grebe_bf/final/grebe_bf.def keeps the hub order
   PASS: power view build/handoff/grebe_bf.power.txt.new, groups within 0.01 mW of the sign-off total
   PASS: build/handoff/grebe_bf.lef matches the DEF and the GDS
   grebe_bf_slow.lib: timing model at SS, 0.63 V, 100.0 C, bounding static timing of the layout, 808 of 1208 input check tables raised, 474 of 594 late output tables raised and 492 of 594 early output tables lowered
   grebe_bf_fast.lib: timing model at FF, 0.77 V, 0.0 C, bounding static timing of the layout, 921 of 1208 input check tables raised, 474 of 594 late output tables raised and 592 of 594 early output tables lowered
   grebe_bf_typical.lib: timing model at TT, 0.70 V, 25.0 C, bounding static timing of the layout, 902 of 1208 input check tables raised, 474 of 594 late output tables raised and 593 of 594 early output tables lowered
   PASS: liberty-check top, 1664 points of 108 arcs (728 at columns, 648 between columns, 288 at the constraints' loads and transitions) bound static timing (at most +0.000 ps optimistic, slow in_data[0] setup_fall at 10, column, limit 0.01 ps) and lie at most +2.242 ps beyond the more pessimistic timer (fast out_valid clock_to_output_max_fall at 184.032, column, limit 2 ps or 2%)

The same clone then ran ``make release SIGNOFF_JOBS=14``. Its comparison of
the notes passed first::

   build/notes/integration.rst: release 1.3, layout revision dba7ab6, 123 figures from build
   PASS: integration-notes-check, doc/integration.rst is what build gives

The tile's run with the release bars::

   SIGNOFF PASS grebe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

and the top's::

   SIGNOFF PASS grebe_bf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make release`` took 51 minutes (08:24 to 09:15). Both levels pass the
release bars, with the lock compared.

Continuous integration (``bash .ci/run`` with ``HOME`` an empty folder) on
another fresh clone of fad39ba gave ``ci: 10 passed, 0 failed`` in 10
minutes.
