Tile routing and the repair round on the routed database
========================================================

Global routing of the tile after the tree (``make tile-grt``) ended without
overflow, with 33.6% of the tracks on M2 to M6 in use, and detailed routing
(``make tile-route``) ended with no marker. Timing was read on the extracted
wires, with one read of the parasitics for each corner::

  [INFO GRT-9038] Overflow: 2 tracks on 2 gcell edges, 0 edges short of tracks.
  Total           768988        258068           33.56%             0 /  0 /  0
  routed, extracted: setup 25.6 ps, tns 0.0 ps, hold 5.0 ps

Setup held, but hold at the fast corner fell to 5.0 ps, under the 8 ps that the
flow keeps above the constraint's 8 ps of uncertainty, because flat timing
across the top reads a block's hold 4 to 6 ps worse than the block alone. The
worst ends were scan inputs (SI), where a flop's output runs straight to its
neighbour in the chain and the routed wire came out shorter than its estimate.

``make tile-eco`` runs one repair round on the routed database: extraction,
hold and then setup repair with the same margins as the earlier stages, legal
placement of the new cells, removal of the wires of every net whose pins were
added, resized or moved, incremental global routing, detailed routing, fill
cells and supply connections. The round added 306 hold buffers and resized 44
cells; 699 nets were routed again, and the router's markers fell from 11 to 0
in three passes.

=====================================  ================  ================
Figure                                 routed            after the round
=====================================  ================  ================
setup WNS, slow corner (ps)            +25.6             +25.7
setup TNS (ps)                         0                 0
hold WNS, fast corner (ps)             +5.0              +10.7
router markers                         0                 0
cells, no taps or fill                 24,254            24,560
cell area (um2)                        3,742.7           3,766.3
hold buffers                           1,825             2,131
port registers against the mean,       -24.1 to +15.2    -24.1 to +15.2
slow corner (ps)
clock pin slew, typical (ps)           45.8              45.8
=====================================  ================  ================

Of the 2,131 hold buffers in the final tile, 1,455 end at a scan input and 672
at a data input. The chains are stitched by location, not by the leaves of the
clock tree, so many links join flops on different leaves. Stitching each chain
along the leaves of the tree would save most of those buffers, at the cost of
a stitch after the tree.

The clock insertion delay of the final tile, as its views give it (one corner a
session, the clock port driven ideally), is the mean arrival at the registers:

=========  ==============  ====================
Corner     mean (ps)       spread (ps)
=========  ==============  ====================
slow       167.5           131.3 to 200.1
typical    125.9           99.3 to 150.8
fast       102.2           80.8 to 122.8
=========  ==============  ====================

With the constraints' BUFx4 on the clock port, as sign-off times the tile, the
mean arrivals are 190.5 ps (slow), 139.6 ps (typical) and 110.8 ps (fast).
