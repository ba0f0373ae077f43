Top routing: SRAM stacking, grid halo and the clock targets
===========================================================

Run 6: first detailed route
---------------------------

The first routed layout (from the tree of run 5 in the clock-tree record) left
ten router violations, all spacing::

   Metal Spacing  inst:u_port4.u_sram_even.u_macro inst:u_port4.u_sram_odd.u_macro
                  (1.5020, 223.1760) - (34.7520, 223.2240) on Layer M4
   Metal Spacing  net:_08205_ inst:u_port0.u_sram_odd.u_macro
                  (34.7160, 79.2000) - (34.7520, 79.2480) on Layer M4
   Metal Spacing  net:VSS inst:u_tile0
                  (92.6080, 147.2160) - (92.6400, 147.2490) on Layer M6

The SRAMs of a pair were stacked abutted (south row) or one M4 track apart
(north row, after the flip), and either way their M4 edges broke the spacing
rule, alone or with a wire squeezed into the corner. The core grid's M6 straps
ended on the tiles' corners at the row channel. The floorplan now leaves
0.576 um (twelve M4 tracks) between the SRAMs of a pair, and the tiles' grid a
halo of 0.2 um, which keeps the core's M6 straps clear of them.

Run 7: a wrong SRAM target
--------------------------

With that floorplan the tree step aimed the SRAM pair of ``u_tile5`` at
656 ps, 140 ps after its registers, where the other pairs were aimed near
430 ps. The mean of the pocket's register arrivals, taken right after the tree
was built, was far off the value read after placement (508 ps). Repair then
added 6,783 hold buffers, mostly on that pair's inputs, and global routing
failed in the gap beside the pair::

   [WARNING GRT-1285] 1480 nets must cross the edge of the area from (143.1, 187.5)
   to (155.0, 211.5) um, but at these settings the router counts 1205 tracks across it
   [ERROR GRT-0232] Routing congestion too high.

The targets are now taken from the median of the pocket's registers and read
again on every pass of the tap search, after the buffers are placed.

Run 8: routed
-------------

============================  ===========  ===========  ===========
Figure                        Run 6        Run 7        Run 8
============================  ===========  ===========  ===========
hold buffers at the tree      2,397        6,783        2,936
hold buffers in all           5,370        .            4,169
global route overflow         55 gcells    failed       92 gcells
router violations             10           .            0
setup at SS, extracted        +14.8 ps     .            -71.6 ps
hold at FF, extracted         +10.9 ps     .            +14.9 ps
SLVT share of cells           10.3%        .            9.5%
============================  ===========  ===========  ===========

The setup misses of run 8 are the scan inputs of ``u_tile6`` and ``u_tile7``
(four endpoints, TNS -128 ps); run 6 met them by 15 ps with the same netlist,
so they sit at the edge of what repeaters reach over 530 um. The scripted
round on the routed layout changed four nets and gained 1.1 ps. The tile
registers land 3 to 20 ps after the top's mean once routed, against -6 to
+15 ps at the tree, because the extracted wires to the tile clock pins are
slower than their estimate.
