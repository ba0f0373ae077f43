Release 1.4 runs
================

Release 1.4 changes the sign-off configurations and the integration notes,
not the layouts. Both levels' locked limits now set the power corner to SS,
so the sign-off command computes each level's power on the workload at SS,
0.63 V, 100 C, and the static drop from that power. The tile's sign-off
configuration binds the read-data ports at the budgets that the constraints
document derives (25 to 250 ps in function, 0.25% to 25% of the period in
shift) in place of 100 to 240 ps and 1% to 24%. The RTL, the constraints and
every floorplan, grid, placement, clock-tree, routing and ECO script are
those of revision dba7ab6, the layout revision of release 1.3
(``git diff dba7ab6`` touches only the sign-off configurations, the notes'
generator and template, the release number and the notes' self-test in the
view rules, and documents). All runs
used 8 threads for ``make signoff``.

Static drop at SS
-----------------

Figures of the clean ``make signoff`` at 8b36bb2 (below), against release
1.3's at TT (the run record Release 1.3 runs). Power is on the workload,
each SRAM with the 3.5 mW estimate on top of its Liberty tables.

=====  ======  ===================  ====================  ==================  ==================
Level  Limit   Power, TT (1.3)      Power, SS             Drop VDD, TT / SS   Drop VSS, TT / SS
=====  ======  ===================  ====================  ==================  ==================
tile   1.0%    8.2866 mW            6.8540 mW             0.26% / 0.26%       0.28% / 0.27%
top    2.0%    180.3 mW             167.1 mW              1.45% / 1.62%       1.31% / 1.45%
=====  ======  ===================  ====================  ==================  ==================

Both levels meet their share at SS, so the grid was not changed. The top's
worst point on both rails is ``sram_0_clock_buffer`` (36.882, 102.87 um on
VDD), 10.2 mV below the supply on VDD and 9.15 mV on VSS; the tile's is
1.62 mV at ``clkbuf_leaf_2_clk`` on VDD and 1.71 mV at ``clkbuf_leaf_12_clk``
on VSS. The cells' power falls at SS with the lower supply (the tile's from
8.29 to 6.85 mW), while the SRAMs' 56 mW estimate and their Liberty power
(typical view only) stay the same, so the top's current rises from about
258 mA (180.3 mW at 0.70 V) to 265 mA (167.1 mW at 0.63 V). The drop in
millivolts hardly moves (10.2 mV on VDD at both corners), and the lower
supply raises it as a share, from 1.45% to 1.62%.

Clean sign-off at 8b36bb2
-------------------------

A fresh clone of 8b36bb2 (the limits copied again and the tile's read-data
budgets) ran ``make signoff THREADS=8`` in 74 minutes: SIGNOFF PASS
grebe_tile (27 passed), SIGNOFF PASS grebe_bf (29 passed); own checks 21
passed, 2 failed (``clock-coupling-tile`` and ``clock-coupling-top``, the
clock-net coupling bound that release 1.3 misses, with the same figures).
Every timing figure equals release 1.3's: tile setup +53.5 ps at SS and hold
+7.9 ps at FF, top +110.7 ps and +11.2 ps, flat timing +50.6 and +8.1 ps,
SRAM leads 64.8 to 131.6 ps at SS and 32.8 to 84.6 ps at FF. The tile's
``sdc`` check passes its input delays in both modes at the new bounds, which
the constraints' -min 25 ps and -max 250 ps (2,500 ps in shift) meet
exactly. Its ``--record`` runs wrote ``runs/signoff.csv`` with only the two
power figures changed (tile 8.28665 to 6.85397 mW, top 180.296 to
167.089 mW).

Clean sign-off at a14238c
-------------------------

A fresh clone of a14238c, the layout revision of release 1.4 (the notes'
generator reads the power corner, and the view rules' self-test gains a
case), ran ``make signoff THREADS=8`` in 70 minutes with the same verdicts:
SIGNOFF PASS grebe_tile (27 passed) and grebe_bf (29 passed), own checks 21
passed and the same 2 failed. Its final DEFs of both levels are byte for
byte those of the run at 8b36bb2, and its power, drop and timing figures are
equal; ``runs/signoff.csv`` is the one its ``--record`` runs wrote.

Sign-off, views and notes at 25b974f
------------------------------------

The first ``make integration-notes-selftest`` in the clone of a14238c
stopped on a shell syntax error: the new case's expected line held a quote
that closed the recipe's quoting. Revision 25b974f mends that line, and the
self-test then ended as expected on all five cases, the new one with
"FAIL: integration notes, the two levels' power was computed at different
corners: ['SS', 'TT']". Since the mend is in the view rules, it is the new
layout revision, and the same clone, updated to it, ran
``make signoff THREADS=8`` again: its layout and view steps were up to date
(0 s each), the sign-off runs and own checks ran afresh in 47 minutes with
the same verdicts (SIGNOFF PASS grebe_tile 27 passed, grebe_bf 29 passed;
own checks 21 passed, ``clock-coupling-tile`` and ``clock-coupling-top``
failed) and the same figures, and wrote the same ``runs/signoff.csv``.
``make -j14 views`` then passed its checks (13 minutes; the top's views'
check at 1,664 points of 108 arcs, at most +2.242 ps beyond the more
pessimistic timer), and ``make integration-notes`` wrote the notes of
release 1.4 from that build. The views and notes that the clone wrote at
a14238c differed from these only in the layout revision that the notes
name.

Release bars and CI at the release revision
-------------------------------------------

The same clone, updated to the release revision 7e77eaf, ran
``make release SIGNOFF_JOBS=10`` in 52 minutes: integration-notes-check
PASS (the committed notes are what its build gives), SIGNOFF PASS
grebe_tile with the release bars (28 passed) and SIGNOFF PASS grebe_bf with
the release bars (30 passed, power 167.09 mW, setup +110.69 ps, hold
+11.17 ps). ``bash .ci/run`` with an empty HOME on a fresh clone of 7e77eaf
gave ci: 10 passed, 0 failed, in about 10 minutes.
