Release 1.2 runs
================

A fresh clone of revision 74ea70a, with ``build/`` pointing at an empty
folder and the locked limits beside it, ran ``make signoff THREADS=8``. The
same clone was then brought to revision eb419c0, which adds the views'
bounds, their check and documents and changes no input of a layout stage, and
ran ``make -j10 views``, ``make tile-view-arcs tile-liberty-check`` and
``make release THREADS=8``. Continuous integration (``bash .ci/run`` with an
empty ``HOME``) ran on another fresh clone of revision f6564d1.

Clean sign-off at 74ea70a
-------------------------

::

   revision 74ea70ab8b54c7d6949d144e6cc65e4adc45ba74, 8 threads, started 2026-12-24T14:05:40Z
   SIGNOFF PASS grebe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS grebe_bf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: 20 passed, 0 failed, ended 2026-12-24T15:35:31Z

The run took 90 minutes: ``tile-final`` 200 s, ``tile-views`` 38 s,
``top-final`` 477 s, ``signoff-tile`` 1,139 s and ``signoff-bf`` 3,793 s,
with continuous integration on another clone beside part of it. The lock was
compared and passed at both levels. The final DEFs of both levels are byte for byte those of the flow runs that
the run record Coupled setup margin at both levels gives as the release
setting. Every own check passed::

   PASS: crosstalk setup at slow, worst slack 46.39 ps with coupling (75.97 ps without), 9054 of 9054 endpoints lose slack, 9007 more than 5.0 ps, limits: limit 0 ps, loss 5 ps, unannotated 1 %
   PASS: crosstalk setup at slow, worst slack 23.51 ps with coupling (86.79 ps without), 22193 of 22193 endpoints lose slack, 22193 more than 5.0 ps, limits: limit 0 ps, loss 5 ps, unannotated 1 %
   flat-timing setup at the slow corner: PASS, worst slack 75.4 ps, total negative slack 0.0 ps
   flat-timing hold at the fast corner: PASS, worst slack 9.5 ps, total negative slack 0.0 ps
   PASS: sram-lead, every SRAM leads its memory-port registers within the band at slow and fast (build/grebe_bf/eco/stage.rpt)
   PASS: liberty-check tile, 84 arcs within 1% or 0.5 ps

The sign-off steps of revision 74ea70a do not hold ``tile-view-arcs``, which
revision f6564d1 added before ``tile-liberty-check``, and its
``tile-liberty-check`` was the earlier, two-sided check. Both ran at the
release revision in the same clone (below).

Views and the tile's corrected views
------------------------------------

``make -j10 views`` started beside the end of the top's sign-off run, and
the tile's corrected views were done first::

   build/grebe_tile/views/arcs/grebe_tile_slow.lib: 1013 of 1984 input check tables raised to bound static timing of the layout, 971 left as written; 341 of 342 late output tables raised and 181 of 342 early output tables lowered
   build/grebe_tile/views/arcs/grebe_tile_fast.lib: 965 of 1984 input check tables raised to bound static timing of the layout, 1019 left as written; 33 of 342 late output tables raised and 328 of 342 early output tables lowered
   build/grebe_tile/views/arcs/grebe_tile_typical.lib: 907 of 1984 input check tables raised to bound static timing of the layout, 1077 left as written; 158 of 342 late output tables raised and 89 of 342 early output tables lowered

The run stopped at the power view, which needs the top's sign-off report,
and a second ``make views`` after the sign-off run built the power view, the
manifest and the checks. The manifest describes the slice's views::

   grebe_bf_slow.lib: timing model at SS, 0.63 V, 100.0 C, bounding static timing of the layout, 1105 of 1208 input check tables raised, 544 of 594 late output tables raised and 69 of 594 early output tables lowered
   grebe_bf_fast.lib: timing model at FF, 0.77 V, 0.0 C, bounding static timing of the layout, 656 of 1208 input check tables raised, 504 of 594 late output tables raised and 576 of 594 early output tables lowered
   grebe_bf_typical.lib: timing model at TT, 0.70 V, 25.0 C, bounding static timing of the layout, 579 of 1208 input check tables raised, 502 of 594 late output tables raised and 231 of 594 early output tables lowered
   PASS: power view build/handoff/grebe_bf.power.txt.new, groups within 0.01 mW of the sign-off total

The power view gives 182.180 mW, and 134.906 mW with every SRAM at the
3.5 mW estimate alone, the figure for the chip's budget (an estimate).
``make tile-liberty-check`` on the tile's corrected views took 10 minutes::

   PASS: liberty-check tile, 932 points of 84 arcs bound static timing (at most 0.001 ps optimistic, limit 0.01 ps) and lie at most +0.276 ps beyond the more pessimistic timer (slow part_data[0] clock_to_output_max_rise at 86.5776, limit 2 ps or 2%)

The pin plan and the abstract's check passed in the first run::

   PASS: pin plan of build/grebe_bf/final/grebe_bf.def keeps the hub order
   PASS: build/handoff/grebe_bf.lef matches the DEF and the GDS

The top's check of the views, in the second run, passed at every corner::

   PASS: liberty-check top, 1132 points of 108 arcs bound static timing (at most 0.001 ps optimistic, limit 0.01 ps) and lie at most +2.950 ps beyond the more pessimistic timer (fast out_valid clock_to_output_max_fall at 91.812, limit 2 ps or 2%)

Release bars
------------

``make release THREADS=8`` ran at eb419c0::

   SIGNOFF PASS grebe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   SIGNOFF PASS grebe_bf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock (3 of 3 items) and the record (16 of 16) were compared at both
levels. The run took 86 minutes beside the views.

Continuous integration
----------------------

``bash .ci/run`` with an empty ``HOME`` on a fresh clone of f6564d1 took
15 minutes beside the top's sign-off run, and every step passed::

   ci: 10 passed, 0 failed

The later commits hold the sign-off record and documents only.

Not run
-------

``make signoff`` was not run again at the release revision; the steps that
changed (``tile-view-arcs`` and ``tile-liberty-check``) ran on their own in
the clone of the clean run, on its layouts.
