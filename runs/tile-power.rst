Tile power: threshold voltages under the coupling terms
=======================================================

A target of release 1.1 is that no group of the slice's power on the
workload at TT is higher than in release 1.0. The tiles miss it: the tile's
sign-off power check gives 8.4132 mW in release 1.0 and 8.4209 mW in
release 1.1 (``runs/signoff.csv``), 0.0077 mW more a tile, 0.07 mW for the
eight. The tile's routed round of release 1.1 repairs setup with the coupling
terms at a margin of 25 ps; on the release layout it resized 259 cells, 210
of them to another threshold voltage, and left +2.5 ps of setup with
coupling and +39.1 ps without (``build/grebe_tile/eco/eco.rpt``).

Three attempts were made to win the power back without losing the coupled
setup. Each was a change to the tile's routed round (``flow/tile/eco.tcl``)
on the routed database of release 1.1, run in a scratch tree of revision
1bdf07b; none is in the flow. The round runs in about 15 seconds, so each
setting below was run in full to the routed and extracted layout. Slacks are
the round's own report at SS, timed with and without the coupling terms on
the extracted wires, as the crosstalk check times them. Power is the tile's
sign-off power check (``signoff run signoff/grebe_tile.toml --only power``)
where it was run.

Attempt 1: the router's power recovery
--------------------------------------

``repair_timing -recover_power 100`` after the round. The runs with the
coupling terms were part of the round, with buffer removal, pin swaps, logic
rebuilding and moves left out, so that threshold voltages and, in one run,
smaller sizes were all it could change. The run on the tables alone was a
separate session on the round's database and extraction, with no such
limits.

=========================  ===============  ==================  ===================
Timing during recovery     Setup margin     Cells changed       Setup with coupling
=========================  ===============  ==================  ===================
with the coupling terms    25, 10 and 0 ps  0                   +2.5 ps
on the tables alone        0 ps             257 and 4 buffers   -173.1 ps
=========================  ===============  ==================  ===================

With the coupling terms the recovery ran as a setup repair and changed
nothing. On the tables alone it changed 257 cells, 102 of them from SLVT to
LVT, added 4 buffers and spent the slack above the margin (plain setup fell
from +39.1 to +3.2 ps), which broke the coupled setup.

Attempt 2: slower flavours before the coupled repair
----------------------------------------------------

Before the round's setup repair with the coupling terms, every cell (clock
tree and clock gates left out) whose worst setup slack with coupling was at
least a threshold went one threshold voltage slower, SLVT to LVT or LVT to
RVT. The flavours of a cell have the same pins and outline in the kit's
LEFs (only the implant layers differ), so such a swap leaves the wires; the
round's repair then mended what the swaps pushed under its margin.

=========  ==========  ================  ===============  ===================  ===========
Threshold  Cells       Repair            Setup, plain     Setup with coupling  Tile power
=========  ==========  ================  ===============  ===================  ===========
150 ps     3,354       164 buffers       +31.2 ps         -2.4 ps              .
250 ps     2,835       146 buffers       +31.2 ps         -0.6 ps              .
400 ps     2,450       155 buffers       +31.3 ps         +0.1 ps              8.4088 mW
=========  ==========  ================  ===============  ===================  ===========

Swapping alone shows why the coupled setup suffers: the 3,097 cells with at
least 200 ps of coupled slack, swapped on the routed layout with no repair,
took the coupled setup from +2.5 to -11.2 ps and the plain setup only from
+39.1 to +27.7 ps. A slower aggressor moves its edges into the timing
windows of the buses beside it, so the coupling terms grow on paths that the
swapped cells are not on. At 400 ps the tile's power meets the target
(8.4088 against 8.4132 mW), but the repair then adds 155 buffers to each
tile, 1,240 to the slice, whose placed-cell target is already missed, and
leaves 0.1 ps of setup with coupling.

Attempt 3: slower flavours, repair by sizing alone
--------------------------------------------------

As attempt 2, with the coupled repair kept to sizing (no buffers), as the
release round's repair chose on its own.

=========  ==========  ===============  ===================
Threshold  Cells       Setup, plain     Setup with coupling
=========  ==========  ===============  ===================
150 ps     3,354       +25.6 ps         -13.4 ps
400 ps     2,450       +29.2 ps         -7.4 ps
=========  ==========  ===============  ===================

Sizing alone does not bring the coupled setup back.

Result
------

The target stays missed by 0.0077 mW a tile. The one setting that met it
(attempt 2 at 400 ps) costs 1,240 cells and leaves 0.1 ps of coupled slack,
and was not taken; release 1.1 keeps the round of revision f44044d. What
limits the target is the coupled setup of the tile's buses: the cells that the
repair moved to faster flavours are on those paths, and slowing the cells
around them costs the same buses coupled slack through their timing windows.

Release 1.3: the cost of the read-data budget and the repair margin
===================================================================

Release 1.2 raised the tile's power on the workload at TT to 8.6114 mW (from
8.4209 mW in release 1.1), its SLVT share from 10.2% to 16.1% and its hold
buffers from 1,096 to 1,727. Two changes came together in that release: the
read-data ``-min`` fell from 100 to 30 ps, and setup with the coupling terms
was repaired after global routing at a margin of 30 ps. Each run below is a
full tile flow from the netlist, with the tile's sign-off power check
(``signoff run signoff/grebe_tile.toml --only power``) on its final layout.
Cells are placed cells with the tie cell, SLVT is the share of those cells,
and hold buffers are the cells named ``hold*``. Slack is the crosstalk check's
at SS, or the routed round's where marked.

==========================================  ======  =====  =====  ==============  ============  =========
Run                                         Cells   SLVT   Hold   Setup, coupled  Setup, plain  Power
==========================================  ======  =====  =====  ==============  ============  =========
release 1.2 (-min 30, margin 30)            24,149  16.1%  1,727  +46.39          +75.97        8.6114 mW
release 1.2 with -min 100                   23,560  15.4%  1,081  +52.9 (round)   +78.9         8.4443 mW
every clock net spaced, -min 25, -max 250   24,332  15.1%  1,776  +46.8 (round)   +71.7         8.5972 mW
as above, delay cells and recovery          23,746  6.4%   1,195  +22.29          +50.56        8.2866 mW
==========================================  ======  =====  =====  ==============  ============  =========

The second row separates the two causes. With the read-data ``-min`` of
release 1.1 and the margin of release 1.2, the hold buffers fall back to
1,081 and the power to 8.4443 mW, while the SLVT share stays at 15.4%. The
646 extra hold buffers of release 1.2 and 0.167 mW of its power are
therefore the read-data budget's; the SLVT share is the margin's. On the
power check's instance table, the hold buffers of release 1.2 with
``-min 100`` take 0.065 mW, and those of the third row 0.192 mW: the
read-data hold paths toggle with every SRAM read.

The third row is the release 1.3 tile before the two power measures: every
clock net at double spacing and the read-data budgets as the constraints
document derives them (-min 25, -max 250 ps). The fourth row adds them:

- Hold repair takes the kit's delay cells (HB1xp67 to HB4xp67, RVT) from
  the clock tree on, as the top's repair already did. One delay cell stands
  in for a chain of BUFx2 cells. The 1,195 hold cells are 1,111 HB1xp67,
  33 HB2xp67, 48 HB3xp67 and 3 HB4xp67, and take 0.048 mW.
- After the routed round, cells go one threshold voltage slower (SLVT to
  LVT, then LVT to RVT) where setup with the coupling terms keeps 30 ps
  through every pin of the cell (``flow/common/threshold_recovery.tcl``).
  Clock-tree cells, clock gates and hold cells are left as they are. The
  flavours share pins and outline, so no wire moves. It slowed 2,164 of
  3,456 SLVT candidates and 3,358 of 6,037 LVT candidates. The logic's
  power fell from 2.840 to 2.732 mW and the leakage from 0.045 to 0.027 mW.

Setup with coupling ends at +22.29 ps, under the 30 ps that each swap keeps
locally: a slower cell moves its edges into the timing windows of the nets
beside it, as attempt 2 above found. It stays above the +10 ps floor and
above the 15 ps at which the recovery stops the flow. Hold with coupling is
+5.59 ps at SS and +5.56 ps at FF.

The tile's power, 8.2866 mW, is below that of release 1.0 (8.4132 mW) and
0.32 mW below release 1.2's, 2.6 mW for the eight tiles.
