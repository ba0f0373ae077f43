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

The reset check of the assertions was then changed to arm only once reset has
been held for its minimum length, counted by a flag that powers up clear. The
fourth run, ``signoff run signoff/grebe_tile.toml --record`` at revision
f087a0c on the same DEF and GDS, passed every check and recorded its figures in
``runs/signoff.csv``::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  N/A   macros       the layout holds no macro
  PASS  placement    4 of 4 items passed, 14 s
  PASS  size         2 of 2 items passed, 28 s
  PASS  design       14 of 14 items passed, 28 s
  PASS  structure    7 of 7 items passed, 30 s
  PASS  equiv        5 of 5 items passed, 70 s
  PASS  lvs          7 of 7 items passed, 86 s
  PASS  parasitics   3 of 3 items passed, 111 s
  PASS  slack        30 of 30 items passed, 111 s
  PASS  electrical   13 of 13 items passed, 111 s
  PASS  corners      11 of 11 items passed, 111 s
  PASS  grid         7 of 7 items passed, 134 s
  PASS  routing      6 of 6 items passed, 183 s
  PASS  crossings    2 of 2 items passed, 234 s
  PASS  coverage     3 of 3 items passed, 255 s
  PASS  exceptions   3 of 3 items passed, 378 s
  PASS  clocks       10 of 10 items passed, 378 s
  PASS  constrained  19 of 19 items passed, 378 s
  PASS  sdc          20 of 20 items passed, 379 s
  PASS  rtl          6 of 6 items passed, 388 s
  PASS  bench        15 of 15 items passed, 403 s
  PASS  gatesim      24 of 24 items passed, 535 s
  PASS  drc          3 of 3 items passed, 552 s
  PASS  power        3 of 3 items passed, 568 s
  PASS  mutants      2 of 2 items passed, 570 s
  PASS  ir           2 of 2 items passed, 587 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  figures: bench_line_rate_msps=40.82 bench_cycles=5859 synth_cells=20762 die_area_um2=6407.7 core_area_um2=6016.8 cell_area_um2=3766.4 wire_length_um=1.473e+05 power_mw=8.4132 period_ns=1 setup_slack_ns=0.031193 hold_slack_ns=0.010273 timed_endpoints=18172 exceptions=2 excepted_endpoints=0
  SIGNOFF PASS grebe_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
