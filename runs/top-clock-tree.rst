Top clock tree: SRAM and tile clock pins on the register tree
=============================================================

The tree is built for the top's 6,868 registers and the eight tile clock pins,
whose timing views give the tile's own insertion (167.5 ps at SS, 102.2 ps at
FF, the mean arrival at the tile's registers). The sixteen SRAM clock pins are
taken off the clock net before the tree is built. Afterwards each SRAM pair
gets a buffer of its own, fed from the tree net whose arrival puts the pins
80 ps ahead of the pair's memory-port registers at SS, and any tile clock pin
more than 15 ps off the top's mean (after its insertion) is hung the same way.
Clock wires are estimated on M5 (``set_wire_rc -clock``). The arrivals below
are at SS unless marked.

Run 3: first tree
-----------------

The SRAM buffers (BUFx4) were placed at the midpoint of their pair's clock
pins and legalized. The leads came out between 18 and 72 ps at SS and between
-12 and 45 ps at FF, and the two SRAMs of one pair differed by up to 39 ps.
The registers spread from 440 to 557 ps, the clock slew at the pocket
registers reached 161 ps, ``u_tile0`` and ``u_tile1`` were 43 and 45 ps early
against the mean, and repair added 6,133 hold buffers.

Run 4: bounded skew
-------------------

With ``-max_skew 40`` and a cluster diameter of 40 um the tree grew deeper
(latency 327 to 638 ps) and the slew at the pocket registers stayed at 146 ps.
The log of the buffers that were placed for the SRAMs gave the cause::

   sram_0_clock_buffer: 497.3 ps wanted, 531.2 ps reached, 45.4 um from its place
   sram_6_clock_buffer: 590.7 ps wanted, 633.9 ps reached, 37.2 um from its place

The detailed placer keeps every cell that is not in a group out of that
group's region, so the pocket regions of the placement fenced out both the
tree's leaf buffers and the SRAM clock buffers, which ended 36 to 46 um from
their pins. Repair then added 8,618 hold buffers.

Run 5: regions removed before the tree
--------------------------------------

The pocket and write-bus regions are removed before the tree (their cells are
placed by then). Each hung buffer is a BUFx12 placed in the gap next to its
pins, and its tap is chosen by measurement among the six nearest candidates.
The skew bound is dropped again; the leaves aim at 70 ps.

==================================  ============  ============  ============
Figure                              Run 3         Run 4         Run 5
==================================  ============  ============  ============
register arrivals, SS (ps)          440 to 557    515 to 640    494 to 531
worst register clock slew, SS (ps)  161           146           37
SRAM lead, SS (ps)                  18 to 72      -42 to 74     65 to 118
SRAM lead, FF (ps)                  -12 to 45     -42 to 40     33 to 62
tile pins against the mean (ps)     -45 to +4     -30 to +45    -6 to +22
port registers from the mean (ps)   18.2          29.0          7.6
hold buffers added                  6,133         8,618         2,397
==================================  ============  ============  ============

In run 5 the worst tile is ``u_tile6``, 21.5 ps late after its buffer: no tap
within 120 um lands closer. The SRAM leads stay uneven because a tap can only
be chosen among nets whose arrivals are 20 to 40 ps apart. At FF, three pairs
(``u_port3``, ``u_port5``, ``u_port7``) lead by 33 to 40 ps, under the 58 ps
of hold that the SRAM inputs need, so some of the hold buffers go to their
write-data pins.
