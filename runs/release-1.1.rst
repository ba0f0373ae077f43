Release 1.1 runs
================

Release 1.1 is revision f44044d. A fresh clone of it, with ``build/``
pointing at an empty folder and the locked limits beside it, ran ``make
signoff THREADS=8``, then ``make -j4 views`` and ``make release THREADS=8``
side by side (the views build no sign-off run). Continuous integration
(``bash .ci/run`` with an empty ``HOME``) then ran on another fresh clone of
the revision that carries these documents.

Clean sign-off at f44044d
-------------------------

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
----------------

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
``out_ready`` longer than the layout needs, which is pessimistic, not
optimistic. The views' correction raises tables that lie below static timing
and never lowers one, so these stay as written. As in release 1.0 the setup
tables of ``out_ready`` were raised (SS +11.51 and +4.76 ps, TT +1.29 and
+5.16 ps, FF +3.46 ps on the falling edge), and their check passes, for
example::

   top slow out_ready tag_handshake setup_rise -36.125 -35.920 -0.205 PASS

The other 104 arcs pass. Why the written hold of ``out_ready`` grew over its
static timing in this layout was not traced. The power view gives 134.032 mW
for the chip's budget (every SRAM at the 3.5 mW estimate alone, an estimate).

Checksums from the manifest::

   ef1fb8a388f06bf1c1af6f4a7b4bba5bb2c30f9279b734e6da4bac6aaeabf768  grebe_bf.gds
   c24ee0d255111ed3141602a321f53fcc2f33bf8fa72de7c577f7d6aa3387ae72  grebe_bf.lef
   f828a3b2b14d40ed4e2fa928962315c3fe661a97917850a3bb2c72aada5c2655  grebe_bf_slow.lib
   c32db239a9dba0d8ba96ae3b1aa6489e5bc0c19dfa95c024489b5346424a1390  grebe_bf_fast.lib
   a9b0382dd29f4a9a8bc128c1ae0c86e35512ea28aac756b7d51b9cc4e2fe2f50  grebe_bf_typical.lib

Release bars at f44044d
-----------------------

``make release THREADS=8`` took 72 minutes, beside the views for its first
half::

   SIGNOFF PASS grebe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS grebe_bf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both runs compared the lock and the record of the clean sign-off run and
passed them.
