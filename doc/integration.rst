Integration notes
=================

The slice ``grebe_bf`` is delivered as a hard macro. The chip places four
copies, one for each group of 64 subarray channels. Each copy is independent:
the copies share only the clock, the reset, the scan enable and the supplies.

Hand-off views
--------------

``make views`` builds every view from the committed sources into
``build/handoff/``, with a manifest of their checksums and the revision. No
view is committed.

================================  ============================================
View                              Content
================================  ============================================
``grebe_bf.gds``                  layout, with the tiles and SRAM views merged
``grebe_bf.lef``                  abstract: outline, pins, obstruction to M7,
                                  supply pins on M9
``grebe_bf_slow.lib``             timing model at SS, 0.63 V, 100 C
``grebe_bf_fast.lib``             timing model at FF
``grebe_bf_typical.lib``          timing model at TT
``grebe_bf.v``                    final netlist, tiles and SRAMs as cells
``grebe_tile.v``                  final netlist of the tile
``grebe_bf.spef``                 extracted parasitics of the top, slow corner
``grebe_tile.spef``               extracted parasitics of the tile, slow corner
``grebe_bf.func.sdc``             constraints of the functional mode
``grebe_bf.shift.sdc``            constraints of the scan shift mode
================================  ============================================

Each Liberty view is written in a session of its own with one corner loaded,
from the SDC without its driving-cell lines, so that the fast view carries the
fast clock-to-output delays.

Pins
----

Every signal pin is on the south edge, in the hub's frozen order, as the
floorplan document tabulates. Input lane k stands beside output lane k, lanes
0 to 15 run west to east, and the tags, handshakes, clock, reset and scan
ports are at the west end. The south edge of each copy must face the hub.

Clock and reset
---------------

``clk`` is the only clock, 1.0 GHz in function and 100 MHz in scan shift. The
port budgets count from the mean clock arrival at the port registers, so the
clock insertion delay of the slice reaches the chip through the Liberty view
and must be balanced by the chip's clock tree. ``rst_n`` is synchronous and
active low, with a minimum length of four cycles. After reset the slice clears
its memory for at least 64 cycles with ``in_ready`` low, and the hub must then
send the full configuration table and a commit.

Scan
----

There are 32 chains, ``scan_in[k]`` to ``scan_out[k]``, each a segment of the
top's flops followed by one chain of a tile. The scan flops have only an
inverted output, so each chain inverts once per flop. ``scan_en`` is held low
in function and high in shift.

Power
-----

The slice is fed at its M9 straps, where the chip's grid lands. M8 and M9
carry only power. The abstract obstructs M1 to M7 and leaves M8 and M9 open so
that the M9 supply pins stay reachable, so the chip's own M8 and M9 wiring must
keep off the slice except where it joins those pins. The static drop limit of 3% per rail is shared as 2.0% for
the top and 1.0% for the tile. Every SRAM is assumed to draw 3.5 mW; that
figure is an estimate, because the SRAM views are abstract and their Liberty
is typical only.

Estimates
---------

The SRAM macro has only a typical timing view, which sign-off derates by 10%.
Read timing, SRAM power and the static drop rest on that view and are
estimates.
