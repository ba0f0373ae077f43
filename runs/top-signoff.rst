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
