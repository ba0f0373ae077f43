Release 1.1 runs
================

Release 1.1 is revision 4c22f1f. A fresh clone of it, with ``build/``
pointing at an empty folder and the locked limits beside it, ran ``make
signoff THREADS=8``, then ``make -j4 views`` and ``make release THREADS=8``
side by side (the views build no sign-off run). Continuous integration
(``bash .ci/run`` with an empty ``HOME``) then ran on another fresh clone of
the revision that carries these documents. The first candidate for release
1.1, revision f44044d, builds the same layouts byte for byte; its runs
follow below, since its views failed their own check.

Clean sign-off at 4c22f1f
-------------------------

::

   revision 4c22f1f62b0e876a7e9680288f206763e17efe24, 8 threads, started 2026-12-24T04:25:44Z
   SIGNOFF PASS grebe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS grebe_bf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: 20 passed, 0 failed, ended 2026-12-24T05:38:47Z

The run took 73 minutes: ``tile-final`` 109 s, ``tile-views`` 20 s,
``top-final`` 316 s, ``signoff-tile`` 991 s, ``signoff-bf`` 3,109 s (drc
3,103 s), and every own check passed (``scan-shift-top`` 290 s,
``tile-liberty-check`` 102 s, the rest under 40 s). The lock was compared and
passed at both levels (23 locked files). The ``--record`` runs rewrote
``runs/signoff.csv`` with the figures it already held. The final DEFs of both
levels are byte for byte those of f44044d, and every figure and own check's
line equals that run's (below), for example::

   flat-timing setup at the slow corner: PASS, worst slack 39.1 ps, total negative slack 0.0 ps
   flat-timing hold at the fast corner: PASS, worst slack 10.7 ps, total negative slack 0.0 ps
   PASS: crosstalk setup at slow, worst slack 2.49 ps with coupling (39.09 ps without), 9054 endpoints lose more than 5.0 ps
   PASS: crosstalk setup at slow, worst slack 5.91 ps with coupling (101.72 ps without), 22193 endpoints lose more than 5.0 ps

Views at 4c22f1f
----------------

``make -j4 views`` took 28 minutes beside the release run. It built every
view and the manifest (revision 4c22f1f62b0e876a7e9680288f206763e17efe24,
with no local change in the flow's files), and every check of the views
passed::

   PASS: pin plan of build/grebe_bf/final/grebe_bf.def keeps the hub order
   PASS: power view build/handoff/grebe_bf.power.txt.new, groups within 0.01 mW of the sign-off total
   PASS: build/handoff/grebe_bf.lef matches the DEF and the GDS
   build/handoff/grebe_bf_slow.lib.new: 2 of 1208 input check tables raised and 58 lowered to static timing of the layout (threshold 0.5 ps)
   build/handoff/grebe_bf_fast.lib.new: 1 of 1208 input check tables raised and 1 lowered to static timing of the layout (threshold 0.5 ps)
   build/handoff/grebe_bf_typical.lib.new: 2 of 1208 input check tables raised and 25 lowered to static timing of the layout (threshold 0.5 ps)
   top slow out_ready tag_handshake hold_rise 283.480 283.300 +0.180 PASS
   top slow out_ready tag_handshake hold_fall 307.235 307.087 +0.148 PASS
   top fast out_ready tag_handshake hold_fall 208.380 208.255 +0.125 PASS
   top typical out_ready tag_handshake hold_fall 244.775 244.597 +0.178 PASS
   PASS: liberty-check top, 108 arcs within 1% or 0.5 ps

The views of f44044d had failed that check on the hold of ``out_ready``
(below), which then failed a view on either side of static timing. The view
writer is the place-and-route tool's own timer. On the worst hold path from
``out_ready``, into the output FIFO's count, it times the fall from ``B2`` to
``Y`` of an AO33x2 (``_27668_``, whose ``A1`` and ``B1`` share a net) at 35.6
ps at SS, where the open static timer that sign-off and the views' check use
gives 43.8 ps, with the same input slew (35.8 ps), load (0.53 fF) and derate;
both report the same table values for the cell's arcs. The writer's timer
gives the path the view's value (318.69 ps of hold for a falling input at 20
ps), and the open timer 310.38 ps. The correction of 4c22f1f, which had only
raised tables, set every column of a table that lay more than 0.5 ps away from
static timing at any point, so it lowered ``out_ready``'s hold tables to the
open timer's smaller values. The revision after release 1.1 withdraws that
lowering: the views now bound both timers and keep the writer's larger hold
(the run record Timing views bounding both timers). In 4c22f1f the correction
lowered ``out_ready``'s hold tables (SS -6.58 to -6.91 and -8.31 ps, TT -5.17
ps, FF -3.67 ps on the falling edge) and raised its setup tables as before (SS
+11.51 and +4.76 ps, TT +1.29 and +5.16 ps, FF +3.46 ps). It also lowered the
hold tables of some sample inputs by 0.42 to 0.79 ps (56 at SS, 24 at TT),
whose views lay just over 0.5 ps above static timing at some point. The tile's
views needed no correction (0 of 1,984 tables at each corner). The power view
gives 181.302 mW, the sign-off total, and 134.032 mW for the chip's budget
(every SRAM at the 3.5 mW estimate alone, an estimate).

Checksums from the manifest, of which the Liberty views differ from those of
f44044d by the correction, and the GDS only in the dates of its library and
structure records (compared record by record, 11,608,256 records)::

   eee484924ac9b8523842959fb68969fce063790f709edaf0f67aed8d3f6d513f  grebe_bf.gds
   c24ee0d255111ed3141602a321f53fcc2f33bf8fa72de7c577f7d6aa3387ae72  grebe_bf.lef
   ddba567b1e640f230074eca00126325197009c57d05db1c5a1a8d2860d3d2c4d  grebe_bf_slow.lib
   d3223576171eb8d1fa178c738688f44df5e630f846d984ff98b65d182ff9be30  grebe_bf_fast.lib
   39586a1586c6d1ef182a56af8fa65bf2c06528c876bc3bdb2f0b038c18801d95  grebe_bf_typical.lib

Release bars at 4c22f1f
-----------------------

``make release THREADS=8`` took 68 minutes, beside the views for its first
28 minutes::

   SIGNOFF PASS grebe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS grebe_bf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both runs compared the lock (3 of 3 items) and the record of the clean
sign-off run (16 of 16 items) and passed them.

Continuous integration
----------------------

``bash .ci/run`` with an empty ``HOME`` on a fresh clone of d440dcf, the
revision that carries these documents but this paragraph, took 10 minutes::

   pass signoff-function-bf (323 s)
   pass signoff-early-tile (81 s)
   pass signoff-early-bf (65 s)
   ci: 10 passed, 0 failed

First candidate: f44044d
------------------------

Clean sign-off at f44044d
~~~~~~~~~~~~~~~~~~~~~~~~~

::

   revision f44044db70eb4f6b0a8b274f3c75a9eca0f2b17d, 8 threads, started 2026-12-24T00:48:02Z
   SIGNOFF PASS grebe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS grebe_bf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: 20 passed, 0 failed, ended 2026-12-24T02:07:50Z

The run took 80 minutes, longer than the 45 of release 1.0 because trial
builds and a partial sign-off of the top shared the machine for its first
half: ``tile-final`` 167 s, ``tile-views`` 25 s, ``top-final`` 350 s,
``signoff-tile`` 1,145 s, ``signoff-bf`` 3,204 s (drc 3,196 s), and every own
check passed, the two crosstalk checks among them (``scan-shift-top`` 334 s,
``tile-liberty-check`` 163 s, the rest under 40 s). The lock was compared and
passed at both levels (23 locked files). The ``--record`` runs wrote
``runs/signoff.csv``. The final DEFs of both levels are byte for byte those
of the build from which the documents take their layout figures.

The own checks gave::

   flat-timing setup at the slow corner: PASS, worst slack 39.1 ps, total negative slack 0.0 ps
   flat-timing hold at the fast corner: PASS, worst slack 10.7 ps, total negative slack 0.0 ps
   PASS: crosstalk setup at slow, worst slack 2.49 ps with coupling (39.09 ps without), 9054 endpoints lose more than 5.0 ps
   PASS: crosstalk hold at fast, worst slack 4.23 ps with coupling (10.65 ps without), 3903 endpoints lose more than 5.0 ps
   PASS: crosstalk setup at slow, worst slack 5.91 ps with coupling (101.72 ps without), 22193 endpoints lose more than 5.0 ps
   PASS: crosstalk hold at fast, worst slack 6.00 ps with coupling (10.96 ps without), 13819 endpoints lose more than 5.0 ps
   slow: 16 SRAM leads from 102.9 to 117.7 ps, band 6 to 154 ps
   fast: 16 SRAM leads from 52.9 to 72.4 ps, band 31 to 160 ps
   SCAN PASS 32 chains
   PASS: liberty-check tile, 84 arcs within 1% or 0.5 ps

The sign-off figures against release 1.0:

==========================================  ==============  ==============
Figure                                      Release 1.0     Release 1.1
==========================================  ==============  ==============
setup slack at SS, tile / top               +31.2 / +86.9   +42.2 / +120.1
hold slack at FF, tile / top                +10.3 / +8.6    +10.3 / +10.3
port registers from the mean, tile / top    23.4 / 15.7     23.3 / 11.2
clock slew, top                             26.8            28.3
static drop, top VDD                        1.21%           1.49%
top placed cells                            32,689          26,817
top cell area                               4,642 um2       4,100.8 um2
power at TT on the workload, tile / top     8.413 / 182.0   8.421 / 181.3
DRC markers not judged, top                 143,618         144,420
==========================================  ==============  ==============

Times in picoseconds and power in milliwatts. The DRC deck ran on 320 of the
top's 1,600 windows and 36 of the tile's 70, with 0 violations of the judged
rules at both levels.

Views at f44044d
~~~~~~~~~~~~~~~~

``make -j4 views`` took 29 minutes beside the release run. It built every
view and the manifest (revision f44044db70eb4f6b0a8b274f3c75a9eca0f2b17d;
the clone's one local change was ``runs/signoff.csv``, which the sign-off
run's ``--record`` had just written), and the pin plan, power view and
LEF-against-layout checks passed. The top's Liberty check failed::

   PASS: pin plan of build/grebe_bf/final/grebe_bf.def keeps the hub order
   PASS: power view build/handoff/grebe_bf.power.txt.new, groups within 0.01 mW of the sign-off total
   PASS: build/handoff/grebe_bf.lef matches the DEF and the GDS
   top slow out_ready tag_handshake hold_rise 290.070 283.300 +6.770 FAIL
   top slow out_ready tag_handshake hold_fall 315.545 307.087 +8.458 FAIL
   top fast out_ready tag_handshake hold_fall 212.045 208.255 +3.790 FAIL
   top typical out_ready tag_handshake hold_fall 249.940 244.597 +5.343 FAIL
   FAIL: liberty-check top, 4 of the arcs differ from the layout or are missing

The four are the hold of ``out_ready``, which the views give 3.8 to 8.5 ps
larger than static timing of the routed slice: the views ask the hub to hold
``out_ready`` longer than the open timer finds necessary. The views'
correction of that revision raised tables that lay below static timing and
never lowered one, so these stayed as written. As in release 1.0 the setup
tables of ``out_ready`` were raised (SS +11.51 and +4.76 ps, TT +1.29 and
+5.16 ps, FF +3.46 ps on the falling edge), and their check passes, for
example::

   top slow out_ready tag_handshake setup_rise -36.125 -35.920 -0.205 PASS

The other 104 arcs pass. The cause, found afterwards, is in the section Views
at 4c22f1f. The power view gives 134.032 mW
for the chip's budget (every SRAM at the 3.5 mW estimate alone, an estimate).

Checksums from the manifest::

   ef1fb8a388f06bf1c1af6f4a7b4bba5bb2c30f9279b734e6da4bac6aaeabf768  grebe_bf.gds
   c24ee0d255111ed3141602a321f53fcc2f33bf8fa72de7c577f7d6aa3387ae72  grebe_bf.lef
   f828a3b2b14d40ed4e2fa928962315c3fe661a97917850a3bb2c72aada5c2655  grebe_bf_slow.lib
   c32db239a9dba0d8ba96ae3b1aa6489e5bc0c19dfa95c024489b5346424a1390  grebe_bf_fast.lib
   a9b0382dd29f4a9a8bc128c1ae0c86e35512ea28aac756b7d51b9cc4e2fe2f50  grebe_bf_typical.lib

Release bars at f44044d
~~~~~~~~~~~~~~~~~~~~~~~

``make release THREADS=8`` took 72 minutes, beside the views for its first
half::

   SIGNOFF PASS grebe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS grebe_bf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both runs compared the lock and the record of the clean sign-off run and
passed them.
