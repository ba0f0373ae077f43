Tile sign-off runs
==================

The routed tile (``make tile-final``) was run through the whole sign-off
command three times, on the same DEF and GDS. Every run failed, the later ones
only where the layout has no part.

The first run failed ``structure`` on 64 unread inputs::

  fail unread_input: 64 unread inputs not listed under [[allow]] what = "unread_input":
  rd_data_even[110], rd_data_even[111], rd_data_even[126], rd_data_even[127], rd_data_even[142] and 59 more

These are bits 14 and 15 of each lane's 16-bit field in both read words. A lane
keeps only the 14-bit sample field (Grebe-BF interface, Sample memory), so the
bits are listed under ``[[allow]]`` in the tile's sign-off configuration with
that reason. The second run passed ``structure``.

The first two runs failed ``gatesim`` in all 24 items, the synthesized and the
final netlist alike, from the random start states seed2 and seed3 and from all
ones. seed1 passed::

  [1000] %Error: grebe_frame_sequencer.sv:210: Assertion failed in
  grebe_bf_tb.dut.u_sequencer.read_lockstep: 'assert' failed.

The assertion fired on the first clock edge, while the testbench still held
``rst_n`` low, because the sequencer's reset comes three register stages after
the port and starts in a random state. The sequencer's assertions now wait for
a ``checked`` flag, as the memory ports' did, and the third run passes the
all-ones start. It still fails all 24 items from seed2 and seed3::

  [2000] %Error: grebe_memory_port.sv:103: Assertion failed in
  grebe_bf_tb.dut.u_port3.no_collision: 'assert' failed.

Port 3 serves an RTL tile, not the netlist under test, and the second clock
edge is again inside the testbench's reset. A ``checked`` flag is set by the
first low level of its unit's own reset, which at power-up is a random register
value, so it can arm the check before the reset pulse has crossed the reset
pipeline and the tiles' own reset stage. The layout plays no part in this,
since the synthesized netlist fails the same way. ``record`` fails in every run
because the sign-off record file has no row for the tile yet.

=============================  ==================
Figure (third run)             value
=============================  ==================
setup slack, func, SS (ps)     +31.2
hold slack, func, FF (ps)      +10.3
hold slack, func, TT (ps)      +14.6
setup slack, shift, SS (ps)    +3,069
clock latency, SS (ps)         190.1
clock skew (ps)                40.4
port register skew (ps)        23.4
clock pin slew, TT (ps)        45.3
placed cells                   24,561
cell area (um2)                3,766.4
utilisation (%)                63.2
wire length (um)               147,297
router markers, DRC            0, 0
power (mW)                     8.41
static IR drop (%)             0.30
=============================  ==================

Unchecked here: flat timing of the tile inside the top, and the timing views
against the routed tile. The views were checked only for their corners: the
clock-to-output of ``ring_out_valid`` at the smallest load reads 289 ps in the
slow view, 211 ps in the typical one and 166 ps in the fast one.
