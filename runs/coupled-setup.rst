Coupled setup margin at both levels
===================================

Release 1.1 passed the crosstalk check at both levels by small margins: setup
at SS with coupling was +2.49 ps in the tile and +5.91 ps at the top. The
target of release 1.2 is at least +10 ps at each level, within a tile of at
most 24,761 placed cells, at most 13,000 cells added by the top's flow and at
most 225,000 placed cells in the slice. Every figure below with coupling is
the crosstalk check's, one corner a session, unless it is marked as a repair
round's own.

Tile
----

Cause
~~~~~

The tile had no repair with the coupling terms before its routed round, so
the round could only size cells in place, and it could not size the
registers that lose most. Every one of the 9,054 setup endpoints of
release 1.1 loses 5 to 188 ps to coupling, and the largest stage changes are
the lane holding registers (``held_odd``, ``held_even``), SDFHx1 flops that
drive 54 to 68 um at slews of 174 to 206 ps. All scan flops were barred from
every repair with the rest of the scan cells (``SDF*`` among the flow's
cells not to use), so each of the 4,441 scan flops of release 1.1 but one
stayed an SDFHx1.

Fix
~~~

- After global routing the tile runs the flow's own repair
  (``flow/common/grt_repair.tcl``, which the top already used): limits on the
  tables, setup with the coupling terms at a margin of 30 ps
  (``GRT_COUPLED_SETUP_MARGIN`` in ``flow/tile/route.mk``), then hold on the
  tables. It replaces the stock incremental repair.
- The scan flops (SDFH, every drive strength and threshold voltage) may be
  resized. Only the SDFL flops, which the design does not use, stay barred.
  Resizing keeps the cell's function and pins, so the scan chains are
  unchanged.
- The routed round counts slew and capacitance with ``scan_en`` free, as the
  top's round does, and repairs them. With the new repair, the scan-enable
  tree was left with an INVx1 on nine INVx4 loads, 374 ps of slew at SS, which
  both modes hold constant and so the timer did not count; sign-off's
  electrical check failed on it once.

Spacing was not needed. The repair at global routing leaves far more than
the 10 ps target, so no net was given a non-default rule.

Runs
~~~~

All runs are full tile flows from the netlist. The last four ran with the
read-data ``-min`` of 30 ps (Tile read data and the SRAM clock lead) and the
first with the 100 ps of release 1.1. Cells are placed cells without taps or
fill, from the routed round's stage report.

=====================  ============  ============  ============  ======  ==============================
Run                    Setup, plain  Setup, coup.  Hold FF, c.   Cells   Note
=====================  ============  ============  ============  ======  ==============================
release 1.1            +39.09        +2.49         +4.23         24,561  round only, sizing in place
margin 40, -min 100    +73.09        +53.35        +2.84         24,237  first run of the fix
margin 40              +73.78        +59.90        +6.93         24,774  over the cell target by 13
margin 25              +43.8         +14.1         +6.9          23,900  repair taken back (round's figures)
margin 30, 4 threads   +76.0         +46.4         +7.2          24,148  round's figures
margin 30, 6 threads   +75.97        +46.39        +6.18         24,148  the release's setting
=====================  ============  ============  ============  ======  ==============================

At a margin of 25 ps the repair at global routing was undone by the router
("The repair is taken back ... it cost hold slack"), and the routed round
alone made up the coupled setup, by sizing and 2,547 rerouted nets. At 40 ps
the repair was kept, and the hold repair that follows it added 630 buffers
more than at 30 ps. 30 ps keeps the repair and the cell count.

Top
---

Cause
~~~~~

The top's routed round reported +10.3 ps of setup and +8.7 ps of hold with
coupling, where the crosstalk check read +5.91 ps and +6.00 ps on the same
layout. The check was run on the round's own database and extraction
(``eco/grebe_bf.odb`` and ``eco/grebe_bf_after.spef``): it gave +5.91 ps and
+6.00 ps, the figures of the final layout. So neither the final stage nor
the parasitics differ. A session set up as the round is, with the same
constraints, hooks and extraction, then read the same layout:

===========================  ======================  ===================
Corners loaded               Setup at SS, coupled    Hold at FF, coupled
===========================  ======================  ===================
slow alone                   +5.906                  .
slow and fast (the round)    +10.287                 +8.691
===========================  ======================  ===================

The data paths are the same in both sessions. What moves is the ports'
reference clock. Under the coupling model the timer aligns the ports'
virtual clocks with the tree over every corner loaded, and with two corners
it gives the ports a clock that suits neither. On ``scan_out[22]`` the
output's reference arrival was 413.76 ps with two corners and 409.38 ps with
one. On the worst hold path (``in_data[62]`` into ``u_input.head_data[62]``)
the input's reference arrival at FF was 256.32 ps with two and 248.35 ps
with one, so the two-corner session read hold 8 ps kinder. The tile's round
agrees with its check because its worst paths are between registers. A
worst slack over two corners could never be kinder than the FF corner alone
for hold, but here the FF corner itself was timed differently.

The worst path of release 1.1, ``u_tile5/scan_out[2]`` to ``scan_out[22]``
through three buffers (a BUFx3 at 105.7 ps slew), met the round's reading
and so was never repaired further. Its cause is the same session.

Fix
~~~

The round on the routed layout is split in three sessions
(``flow/top/top.mk``):

1. both corners on the tables: hold, setup, slew and capacitance, as before
   (``flow/top/eco.tcl``), without the coupling terms;
2. FF alone with the coupling terms: hold to a margin of 3 ps
   (``flow/top/eco_coupled.tcl``);
3. SS alone with the coupling terms: hold to 3 ps and setup to 15 ps
   (``ECO_COUPLED_SETUP_MARGIN`` in ``flow/top/eco.mk``), then slew and
   capacitance.

Sessions 2 and 3 repair, route and extract in rounds, up to three
(``ECO_COUPLED_ROUNDS``), until they meet the margins on their own
extraction. Each round reads what the check reads. The rounds are needed
because the coupling terms read a rerouted net slower than its estimate. In
the first run of the split the SS session went from -213.9 ps to +28.8 ps in
one round; in the next, with a single round, it stopped at -28.8 ps, and a
second round on that layout gave +13.1 ps.

The top's scan flops may be resized too, as the tile's, and its clock-tree
settings ask for the rule of double spacing on every level above the leaves
(``-apply_ndr full``), which the tree builder had already given it by its
default (Crosstalk on the final layouts, section Double spacing above the
leaves).

Runs
~~~~

=============================  ============  ============  ============  ======  ==================================
Run                            Setup, plain  Setup, coup.  Hold FF, c.   Added   Note
=============================  ============  ============  ============  ======  ==================================
release 1.1                    +101.72       +5.91         +6.00         12,630  round's reading +10.3 / +8.7
split, one SS round            +71.73        -28.76        +3.31         .       ``scan_out[30]``, 10 inverters
split, rounds                  +117.74       +28.77        +7.95         12,307  a clock pin over the slew limit
split, rounds, -min 30         +90.63        +17.01        +7.12         11,012  tile at a margin of 40 ps
tile at -apply_ndr full        +37.51        -17.92        +5.21         .       four hold cells on ``scan_out[12]``
release setting                +86.79        +23.51        +10.16        11,942  tile at 30 ps, top at full rule
=============================  ============  ============  ============  ======  ==================================

In the third run sign-off's electrical check failed on one clock pin
(``clkbuf_leaf_67_clk/A``, 337.8 ps at SS against 320 ps): a BUFx12 of the
tree's sixth level drove four leaf buffers up to 150 um away. The tree
changes with every tile view, and the rounds do not repair clock nets. The
later runs had no such pin. It is listed among the open items.

Not checked
-----------

The rounds were judged by the crosstalk check and by sign-off's slack and
electrical checks (``--only slack,electrical``) of each run in the tables;
the whole sign-off ran on the release layout only (Release 1.2 runs).
