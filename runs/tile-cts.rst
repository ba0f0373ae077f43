Tile clock tree: port registers off the mean arrival
====================================================

The first tree of the placed tile (``make tile-cts``, BUFx12 LVT buffers, clock
wires estimated on M5) met setup and hold, but the registers on port paths came
out early. At global route 135 of the 629 port registers were more than 25 ps
ahead of the mean clock arrival at the slow corner, and the earliest missed the
30 ps bound of the clock check::

  slow: mean 195.5, 629 registers, earliest -33.1 (u_delay_generator.rd_addr_even[2]$_DFF_P_/CLK)
  slow: 135 registers more than 25 ps off the mean
  [INFO CTS-0901]  Latency 162.1 - 223.5 ps, skew 61.4 ps, largest slew at a register 67.1 ps

The tree builder spends skew on timing. While the tree is built, the placed
SDC still counts the port delays from the ideal clock edge, so every output
register gains by an early clock and every input register by a late one. The
read request, the partial sums and the ring outputs, all registered at the
south and west edges, were pulled forward by about 30 ps. The port budgets
count from the mean arrival once the tree stands, so that advance buys nothing
at sign-off and only breaks the port register bound.

The fix is a ``PRE_CTS_TCL`` hook that removes the input and output delays of
the clock before the tree is built. ``POST_CTS_TCL`` reads the SDC again with
``::clock_tree_built`` set, so the delays come back against the mean arrival
before timing repair. The tree is also balanced better, and it needed fewer
hold buffers.

=============================================  ================  ================
Figure (slow corner unless named)              first tree        port delays off
=============================================  ================  ================
tree skew after building (ps)                  61.4              45.7
port registers after the tree (ps)             -30.7 to +17.9    -24.2 to +15.2
port registers at global route (ps)            -33.1 to +19.3    -23.5 to +14.7
port registers at global route, typical (ps)   -28.1 to +15.5    -16.4 to +11.8
setup WNS at global route (ps)                 +15.7             +21.2
hold WNS at global route, fast (ps)            +7.9              +8.1
hold buffers after the tree                    1,921             1,392
hold buffers after global route                2,328             1,825
global route overflow                          0                 0
=============================================  ================  ================

The bound holds with about 6 ps to spare at the slow corner. The tree still
skews the core registers by up to 46 ps, which costs hold buffers, but no limit
applies to it. A tighter skew limit on the tree builder would need an option of
the layout tool that the flow settings do not carry.
