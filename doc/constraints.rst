Grebe-BF constraints
====================

The slice has one clock, ``clk``, and two modes, function and scan shift.
Each level has one constraint file per mode (``constraints/grebe_bf.func.sdc``,
``grebe_bf.shift.sdc``, ``grebe_tile.func.sdc`` and ``grebe_tile.shift.sdc``).
They are written in the units of the ASAP7 libraries, picoseconds and
femtofarads. Synthesis reads the function files. The layout flow reads them
too, and sources them again once the clock tree is built.

Clock and modes
---------------

======  ========  =====================  =========================
Mode    Period    ``scan_en``            Uncertainty (setup, hold)
======  ========  =====================  =========================
func    1000 ps   0 by case analysis     30 ps, 8 ps
shift   10000 ps  1 by case analysis     30 ps, 8 ps
======  ========  =====================  =========================

Cells and nets are derated by 5% early and late. The SRAM
(``fakeram7_64x256``) has only a typical view, so its cells are derated by
10% instead, in the top's files.

``scan_en`` is a mode pin held by the tester, so it is set by case analysis
and also carries an input delay. The scan ports are constrained like the other
ports of their level. There is no timing exception.

All port delays are set against the mean clock arrival at the registers of the
level. Before the clock tree this is the clock itself, and after it a
reference register near the mean, so the budgets stay valid as the tree is
built.

Top ports
---------

Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output drives
10 fF. The outputs' transition is held to 80 ps in both modes. The chip's
wires from the pins start on a sharp edge, and inside the slice a delay cell
that fixes an output's hold can no longer drive the long wire to the pin, where
switching neighbours cost a slow edge up to 55 ps of setup under coupling.

=========================================  =======================  =================
Ports                                      func (min, max)          shift (max)
=========================================  =======================  =================
inputs except ``clk``                      0, 400 ps                4000 ps (40%)
outputs                                    0, 450 ps                4500 ps (45%)
=========================================  =======================  =================

Tile port budgets
-----------------

The tile's budgets are derived from the paths that the top builds around it.
All of them run from a register to a register in one cycle, except the read
data, which runs from the SRAM. Figures are taken at SS from the LVT
libraries, with wire on M4 and M5 at about 20 ohm and 0.18 fF a micrometre.

==========================================  =========  ==================================
Element                                     Delay      Basis
==========================================  =========  ==================================
DFFHQNx1 clock to output                    63 ps      2.5 fF load
DFFHQNx1 setup                              16 ps
repeater stage of 100 um                    78 ps      BUFx4 into 18.5 fF (63 ps) and
                                                       the wire's own RC (15 ps)
370 um of wire, repeated                    312 ps     four stages
80 um of wire, not repeated                 15 ps      the wire's own RC
SRAM access                                 305 ps     218 ps typical, budgeted at SS
==========================================  =========  ==================================

A cycle leaves 1000 - 30 = 970 ps once the setup uncertainty is taken off.

Registered ports
~~~~~~~~~~~~~~~~

The tile keeps 300 ps inside its own edge on every registered port, and the
top has the other 670 ps. For an output of the tile the 300 ps cover the
register's clock to output, the port buffer and the wire to the pin. For an
input they cover the port buffer, the wire to the register and its setup. The
tile is about 45 by 136 um, so two repeater stages (156 ps) reach any register
from its pins, and 63 + 156 = 219 ps or 156 + 16 = 172 ps fit in the 300 ps.

The 300 ps are set by the ring, the only path that crosses from one tile to
another. A ring hop of up to 370 um, as long as the partial bus, takes 312 ps,
so two tile shares and the hop need 300 + 312 + 300 = 912 ps of the 970 ps.

==============================  ===========================  =========  ========  ======
Top path                        Elements                     Estimate   Budget    Margin
==============================  ===========================  =========  ========  ======
sequencer, reset and scan to    register 63, 370 um 312,     438 ps     670 ps    232 ps
the tile's input registers      fan-out to eight tiles 63
partial bus to the tree's       370 um 312, setup 16         328 ps     670 ps    342 ps
input register
read request to the memory      one stage 63, 80 um 15,      94 ps      670 ps    576 ps
port register beside the SRAM   setup 16
ring hop, tile to tile          370 um 312                   312 ps     370 ps    58 ps
==============================  ===========================  =========  ========  ======

The budget of a ring hop is what the two tiles leave of the cycle,
970 - 2 x 300 = 370 ps.

Read data
~~~~~~~~~

``rd_data_even`` and ``rd_data_odd`` go straight into the holding registers,
so their budget is fixed by the SRAM and by its clock lead. The top's
clock-tree stage aims to clock each SRAM pair 110 ps (at SS) ahead of its
memory-port registers (floorplan document, section Clock tree). The tile's
registers are clocked apart from those registers, so a read word leads the
tile by the SRAM's lead plus the distance between the two on the top's tree.
The SRAM's access is budgeted at 305 ps at SS, and its output runs up to
80 um to the tile's west edge.

==============  ====================  =====================================  ========
Delay           Arrival               Arithmetic                             Budget
==============  ====================  =====================================  ========
max             250 ps                -70.1 + 305 + 15                       250 ps
min             25.4 ps               51.6 - (159.5 - 133.3)                 25 ps
==============  ====================  =====================================  ========

The figures of the table are those of the layout of release 1.2, from the
release 1.2 layout's flow run, at SS. The maximum takes the smallest lead over
a tile's registers, 70.1 ps from SRAM 7 even to ``u_tile7``, whose registers
are clocked 44.1 ps before those of ``u_port7`` (the top's stage report after
the repair round), and the budget is that arrival. Static timing takes the
access as 218 x 1.10 = 240 ps, not 305 ps, and gives the read paths of that
layout at least 618.5 ps of setup slack at the tile pins.

The minimum is set by the largest lead. The SRAM has only a typical view, so
its access is 218 x 0.90 = 196.2 ps at every corner, while the lead is largest
at SS. The earliest read word was measured by static timing of the same
layouts with both levels linked flat, each tile with the parasitics of its
timing views. For each holding register it is given as the input delay at
which the tile's own hold check reports the slack of the flat timing, so that
it can be compared with the budget directly, and the lowest over an SRAM's
registers is kept.

======  =================  ============  ============================  ====================
Corner  Leads built        Lead covered  Earliest read word            At the covered lead
======  =================  ============  ============================  ====================
SS      110.8 to 134.5 ps  159.5 ps      51.0 ps at a 134.5 ps lead    25.4 ps
FF      59.7 to 78.2 ps    103.2 ps      108.3 ps at a 78.2 ps lead    83.2 ps
======  =================  ============  ============================  ====================

The leads built are those that ``make sram-lead`` reads from the stage report.
The earliest read word is that of SRAM 2 odd into ``u_tile2`` at both
corners. Its lead over the tile's registers is 6.6 ps more than over the
port's registers at SS, and the sum 196.2 - 134.5 - 6.6 = 55.1 ps comes
within 4.1 ps of the flat timing, which also derates the clock paths that the
two do not share.

The budget is the arrival at the covered lead, 25.4 ps rounded down to 25 ps:
the last column of the table moves each SRAM's earliest read word by the rise
of its lead to the highest lead plus 25 ps and keeps the earliest, that of
SRAM 2 even (51.6 - 26.2 ps at SS, 109.4 - 26.2 ps at FF). Release 1.2
applied 30 ps, derived on the lower leads of release 1.1, which left a margin
of 20.4 ps over the highest lead built. The figures of the table come from the
release 1.2 layout, and the budget was not measured again on the layout of
release 1.3, which release 1.4 keeps (its leads built: README, Targets and
results). Where the earliest read word moves with the lead, as on the release
1.2 layout, the budget keeps at least 25 ps over them. The leads that the
30 ps budget covered (154.9 ps at SS, 156.4 ps at FF) still set the upper end
of the band that ``make sram-lead`` holds every SRAM to (verification
document, section SRAM clock and gate-level simulation), 5 ps inside what the
25 ps budget covers.

The tile has 970 - 250 = 720 ps from its pins to the holding registers.

Resulting budgets
~~~~~~~~~~~~~~~~~

In shift the maximum delays take the same shares of the 10 ns period (67% and
25%). The minimum delays are the same in both modes, because hold does not
scale with the period. Tile ports have the same drivers and loads as the top's.

===========================================  ======  ============  ===========
Ports                                        Edge    func          shift
                                                     (min, max)    (max)
===========================================  ======  ============  ===========
``rd_data_even``, ``rd_data_odd``            west    25, 250 ps    2500 ps
``rst_n``, ``tile_id``, ``seq_*``,           south   0, 670 ps     6700 ps
``ring_in_*``, ``scan_en``, ``scan_in``
``rd_enable``, ``rd_addr_even``,             west    0, 670 ps     6700 ps
``rd_addr_odd``
``ring_out_*``, ``part_valid``,              south   0, 670 ps     6700 ps
``part_data``, ``scan_out``
===========================================  ======  ============  ===========

A minimum of 0 on both sides of a boundary is consistent, because each level
then meets hold with its own 8 ps of uncertainty at its own registers.
