Top sign-off: first whole run
=============================

The whole run took 65 minutes with four jobs, most of it in the DRC windows
(320 of the die's 1,600). It judged the final layout of the routing record's
run 8 and ended::

   SIGNOFF FAIL grebe_bf (not signed off): 25 passed; failed: gatesim, lvs, slack, levels, record

==========================  ===============  ===================================
Figure                      Value            Limit
==========================  ===============  ===================================
setup slack, SS             -87.4 ps         0 (4 of 15,050 endpoints miss)
hold slack                  +14.6 ps         0
clock slew at TT            27.6 ps          60 ps
port skew                   15.4 ps          30 ps
clock skew                  55.8 ps          .
static IR drop              1.68% (11.8 mV)  2.0%
router violations           0                0
DRC violations              0                0 (142,970 markers of stock rules)
utilization                 54.5%            .
power                       185.6 mW         . (169.9 mW in macros)
==========================  ===============  ===================================

Failures
--------

``slack``: the four endpoints are the scan inputs of ``u_tile6`` and
``u_tile7`` (``scan_in[30]`` to ``u_tile7/scan_in[2]`` the worst). The top's
scan segments are not stitched, so each scan port drives a tile's scan pin
directly across about 530 um, through 24 repeaters. The sign-off timer reads
17 ps worse than the flow's own extraction (-70.5 ps).

``lvs``, item ``wells``: 1,984 n-wells reach no tap. They are the rows of all
eight tiles (992 in each row of tiles, though the first few listed lie in the
north row). The tiles are tapped with ``TAPCELL_ASAP7_75t_R`` and the top was
tapped with ``TAPCELL_ASAP7_75t_L``, and the check takes as taps only the
masters that the top's own layout uses. A flat count of the merged GDS with
both tap masters finds no untied n-well; with the LVT tap alone it finds the
same 1,984. The top now uses the RVT tap too.

``gatesim``: all 24 runs of the synthesis netlist fail from the all-ones start
state, at 3 ns, on the tile's assertion that ``seq_apply`` finds the tile idle
(``grebe_tile.sv`` line 252). The run was built before the assertions were
changed to arm only once reset has been held for four cycles, and that line is
the older assertion, whose flag was set by the first low level of a pipelined
reset register. A gate-level run of its own on the present RTL
(``signoff run signoff/grebe_bf.toml --only gatesim``) passed all 24 items,
from every start state.

``levels``: the tile's own run says FAIL, and its RTL has changed since.
``record``: no recorded run of the top yet.

Rerun with the RVT tap
----------------------

The flow was run again from the floorplan with ``TAP_CELL_NAME`` set to the
RVT tap. Placement, the tree, routing and the repair round gave the same
figures as before, to the picosecond, and the router again left no violation.
``lvs``, ``placement`` and ``slack`` were judged again on the new final layout
in a run of their own::

   PASS  placement    4 of 4 items passed, 38 s
   FAIL  slack        35 of 36 items passed, 256 s
           fail setup/func/SS: -0.087449 ns (at least 0), scan_in[30] to u_tile7/scan_in[2]
   PASS  lvs          7 of 7 items passed, 367 s

The other checks were not run again on this layout. The tap cells of both
flavours have the same outline and pins, so only ``drc`` could judge the
change (the RVT tap now stands between LVT and SLVT cells in the top's rows);
it is left for the next whole run.

Whole run after the scan segments
---------------------------------

With the top's 32 scan segments stitched (``runs/top-scan.rst``), the layout
was judged again. A first whole run on it failed ``equiv`` and ``rtl`` only::

  fail macros: 32 of 8736 macro inputs differ from the synthesised netlist: u_tile7/scan_in[0], ...

The tiles' scan inputs now come from the last flop of a top segment instead of
from the ``scan_in`` ports, as the RTL has them. With ``scan_en`` low they carry
no function, so the comparison in function mode now holds the scan data at 0
(``[[inserted]]`` in the top's configuration: ``scan_in*`` and
``u_tile*/scan_in*``); the shift path is simulated by the project's scan shift
check, which passes on all 32 chains. A run of ``equiv`` and ``rtl`` alone on
that configuration passed, and the first whole run was stopped during its drc
so that the next could start at once. The whole run with a record,
``signoff run signoff/grebe_bf.toml --record`` at revision 80daf7f, signed the
top off::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 39 s
  PASS  structure    6 of 6 items passed, 51 s
  PASS  crossings    2 of 2 items passed, 90 s
  PASS  placement    4 of 4 items passed, 91 s
  PASS  design       14 of 14 items passed, 97 s
  PASS  equiv        6 of 6 items passed, 160 s
  PASS  bench        15 of 15 items passed, 162 s
  PASS  parasitics   3 of 3 items passed, 177 s
  PASS  electrical   13 of 13 items passed, 178 s
  PASS  slack        36 of 36 items passed, 180 s
  PASS  corners      11 of 11 items passed, 185 s
  PASS  grid         7 of 7 items passed, 262 s
  PASS  coverage     3 of 3 items passed, 308 s
  PASS  rtl          6 of 6 items passed, 309 s
  PASS  macros       11 of 11 items passed, 332 s
  PASS  gatesim      24 of 24 items passed, 336 s
  PASS  power        3 of 3 items passed, 391 s
  PASS  exceptions   3 of 3 items passed, 430 s
  PASS  clocks       10 of 10 items passed, 430 s
  PASS  constrained  19 of 19 items passed, 431 s
  PASS  sdc          20 of 20 items passed, 433 s
  PASS  lvs          7 of 7 items passed, 665 s
  PASS  ir           2 of 2 items passed, 763 s
  PASS  routing      6 of 6 items passed, 839 s
  PASS  mutants      2 of 2 items passed, 1208 s
  PASS  drc          3 of 3 items passed, 2037 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  figures: bench_line_rate_msps=40.82 bench_cycles=5859 synth_cells=14408 die_area_um2=1.5399e+05 core_area_um2=1.5225e+05 cell_area_um2=7329.9 wire_length_um=1.1799e+06 power_mw=185.96 period_ns=1 setup_slack_ns=0.049159 hold_slack_ns=0.00853 timed_endpoints=44430 exceptions=2 excepted_endpoints=0
  SIGNOFF PASS grebe_bf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

============================  ===========  ===========
Figure                        First run    Final run
============================  ===========  ===========
setup slack, func, SS (ps)    -87.4        +49.2
hold slack, func, FF (ps)     +14.6        +8.5
clock latency, SS (ps)        484          432
port register skew (ps)       15.4         20.5
clock-pin slew, TT (ps)       27.6         27.1
placed cells                  55,170       59,476
static IR drop (%)            1.68         1.75
power (mW)                    185.6        186.0
verdict                       FAIL         PASS
============================  ===========  ===========
