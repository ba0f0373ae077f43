Release 1.0 runs
================

Release 1.0 is revision bf792af. A fresh clone of it, with ``build/``
pointing at an empty folder, ran in this order, one whole sign-off run at a
time: ``make signoff THREADS=8``, ``make -j8 views``, ``make
checks-selftest`` and ``make release THREADS=8``. Continuous integration
(``bash .ci/run`` with an empty ``HOME``) then passed on another fresh
clone. An earlier attempt at revision 5285b09 is described at the end: its
views failed their own check on ``out_ready``, which led to the correction
of the views' input tables.

Clean sign-off at bf792af
-------------------------

::

   revision bf792afabbf305ad0d9a1a0fe5f33ce51d22a505, 8 threads, started 2026-12-23T18:38:44Z
   SIGNOFF PASS grebe_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS grebe_bf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   signoff: 18 passed, 0 failed, ended 2026-12-23T19:23:25Z

The run took 45 minutes (2,681 s): ``tile-final`` 71 s, ``tile-views``
13 s, ``top-final`` 166 s, ``signoff-tile`` 568 s, ``signoff-bf`` 1,936 s
(drc 1,932 s, mutants 1,030 s), and every own check passed (``scan-shift-top``
176 s, ``tile-liberty-check`` 63 s, the rest under 30 s). The clone's parent
folder held no locked limits, so the lock check did not apply in this run;
the release runs below compared the lock and passed it. The ``--record`` runs
wrote ``runs/signoff.csv`` unchanged, and the final DEFs of both levels are
byte for byte those of the clean run at 5285b09 (the GDS differs only in the
date in its header): every figure equals that of the clean run at 5285b09 (the run record Clean sign-off from a fresh clone), as the
flow's changes since then touch only the hand-off views, the stage reports'
and views' shared scripts, and the views' check.

Views at bf792af
----------------

``make -j8 views`` took 544 s and ended with every check passing::

   PASS: pin plan of build/grebe_bf/final/grebe_bf.def keeps the hub order
   PASS: power view build/handoff/grebe_bf.power.txt.new, groups within 0.01 mW of the sign-off total
   PASS: build/handoff/grebe_bf.lef matches the DEF and the GDS
   PASS: liberty-check top, 108 arcs within 1% or 0.5 ps

The manifest names revision bf792afabbf305ad0d9a1a0fe5f33ce51d22a505 without
local changes; its head and checksums of the Liberty views were::

   grebe_bf_slow.lib: timing model at SS, 0.63 V, 100.0 C, 2 of 1208 input check tables raised to static timing of the layout
   grebe_bf_fast.lib: timing model at FF, 0.77 V, 0.0 C, 2 of 1208 input check tables raised to static timing of the layout
   grebe_bf_typical.lib: timing model at TT, 0.70 V, 25.0 C, 2 of 1208 input check tables raised to static timing of the layout
   367f8eab59886ad9f6b9701a6a25550295f72701923df6f1b1f401bf78cde9b8  grebe_bf.gds
   c24ee0d255111ed3141602a321f53fcc2f33bf8fa72de7c577f7d6aa3387ae72  grebe_bf.lef
   3c9710fefd9ce9833bd1775fe3fa570b9143514325eac29102e1f61078fdf914  grebe_bf_slow.lib
   83c4a69dd57736a414fa021b5c932b0a1e5f82e7462352c3d45e502f7be1d8cb  grebe_bf_fast.lib
   8343ce477f8c40d317109b28bf9d29c300b99f187d329520d0d2480975639e17  grebe_bf_typical.lib

The raised tables are the two setup tables of ``out_ready`` at each corner,
each column by the same amount to 0.01 ps:

========  ==========  ==========  ==========
Edge      SS          TT          FF
========  ==========  ==========  ==========
rise      +12.95 ps   +8.14 ps    +4.79 ps
fall      +4.20 ps    +5.67 ps    +4.05 ps
========  ==========  ==========  ==========

At the points left as written, static timing of the routed slice lay at most
0.17 ps above the views and at most 0.65 ps below them (``in_data[10]`` hold
at SS). The tile's views, measured the same way, would have no table raised,
and agreed within 0.15 ps at every point. The views' check, at an input
transition of 30 ps between two table points, gave for ``out_ready`` at SS::

   top slow out_ready tag_handshake setup_rise 32.960 33.098 -0.138 PASS
   top slow out_ready tag_handshake setup_fall 26.950 27.096 -0.146 PASS

``make checks-selftest`` (110 s) then saw every own check fail on its bad
input.

Release bars at bf792af
-----------------------

``make release THREADS=8`` (2,680 s) ran the sign-off command with
``--release`` at the tile and then at the top, each into a folder of its own.
The release bars add the lock and record comparisons and the faults marked
for release, of which the project lists none::

   SIGNOFF PASS grebe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS grebe_bf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

At both levels the lock check passed (2 of 2 items) and the record check
compared all 16 items with ``runs/signoff.csv`` and passed. In the top's run,
drc took 2,208 s and mutants 1,183 s.

Continuous integration
----------------------

``bash .ci/run`` on another fresh clone of bf792af, with ``HOME`` an empty
folder, passed in 8 min 39 s::

   ci: 10 passed, 0 failed

The earlier attempt at 5285b09
------------------------------

At revision 5285b09 the clean sign-off and the release bars passed (SIGNOFF
PASS grebe_tile, 28 passed, and SIGNOFF PASS grebe_bf, 30 passed, with
``--release``), but ``make views`` failed its last check::

   FAIL: liberty-check top, 6 of the arcs differ from the layout or are missing
   top slow out_ready tag_handshake setup_rise 17.650 30.599 -12.949 FAIL
   top slow out_ready tag_handshake setup_fall 19.880 24.083 -4.203 FAIL
   top fast out_ready tag_handshake setup_rise -37.530 -32.742 -4.788 FAIL
   top fast out_ready tag_handshake setup_fall -38.710 -34.674 -4.036 FAIL
   top typical out_ready tag_handshake setup_rise -18.670 -10.529 -8.141 FAIL
   top typical out_ready tag_handshake setup_fall -18.100 -12.432 -5.668 FAIL

The columns are the view's value, the layout's and their difference, in ps,
at an input transition of 20 ps. Static timing of the routed slice gives a
rising ``out_ready`` two paths to a falling data edge at
``u_output.u_fifo.count[1]``: 24.85 ps through ``_27663_/CON`` and on to
``_27663_/SN`` of one full adder, and 11.71 ps from its ``A`` pin straight to
``SN`` (both at no input transition, in the view-writing session at SS). The
view kept 11.71 ps, the second path. The kit's full adder times ``SN`` from
``CON`` as well as from its inputs, an arc between two outputs of one cell,
and the view writer's search from the inputs does not take it. The falling
edge was short for the same reason. Timing every input of the slice at every
point of its tables showed ``out_ready`` to be the only input affected, at
all three corners; the tile's views had none. The flow now raises such
columns to static timing after the writer runs (``flow/common/view_arcs.py``
and ``view_arcs.tcl``, called by ``make views``), and the check samples at
30 ps, between two table points, so that a raised column is checked by
interpolation rather than read back.
