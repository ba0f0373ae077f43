Verification
============

The slice is verified at its ports against a reference model. The Python model
(``model/grebe_model.py``) follows the interface specification and is bit-exact
at the ports. Its generator (``model/cases.py``, run by ``make cases``) writes
each test case as a stimulus file and an expected-output file under
``tests/cases/``. The self-checking testbench (``tb/grebe_bf_tb.sv``) reads a
case, drives the ports with optional random input gaps and output stalls, and
compares every output block in order. The tile is tested where it stands, as
the eight instances inside the slice.

Because every outcome in the interface specification follows from the order of
the accepted input beats, the model never models cycle timing, and the same
case holds for any pattern of gaps and stalls.

Case files
----------

Both files are read with ``$readmemh``. Each begins with a comment line that
names its generator, and holds one word a line.

``stimulus.hex`` holds 288-bit words: bits 287:284 are the operation, bits
282:272 ``in_tag``, bits 271:256 a 16-bit argument and bits 255:0 ``in_data``.

==  ===========  ===================================================================
Op  Name         Action of the testbench
==  ===========  ===================================================================
1   beat         offers the beat until it is accepted
2   reset        after the previous beat is accepted, drives ``rst_n`` and
                 ``in_valid`` low together for ARG cycles (at least 4); the next
                 operation starts together with ``rst_n`` high
3   idle         holds ``in_valid`` low for ARG cycles
4   drain        waits until ARG blocks of the current segment have been received
                 in all
5   check_error  waits 64 cycles with ``in_valid`` low, then compares ``in_error``
                 with ARG[0]
0   end          waits for every remaining block of the last segment, then after
                 64 idle cycles compares ``in_error`` with ARG[0]
==  ===========  ===================================================================

``expected.hex`` holds 272-bit words: bits 271:268 are the operation, bits
261:256 ``out_line`` and bits 255:0 ``out_data``. Operation 1 is the next
block, 2 marks a reset of the stimulus and 0 ends the file. Blocks of a segment
that have not been received when ``rst_n`` rises are lost and skipped, while a
block transferred before ``out_valid`` falls is still compared with its
segment.

Runs
----

The testbench has twelve runs, listed in ``design.json``. A run starts where
``out_line`` returns to 0. With ``+frame_limit=N``, each run from the third on
must start within N cycles of the previous one. The workload prints the line
rate, measured from the second run to the last.

===========================================  =========================================================
Run                                          Purpose
===========================================  =========================================================
case=workload frame_limit=400                14 frames saturated, ``out_ready`` high; line rate
case=stalls gap=30 stall=40 seed=3           input gaps and output stalls
case=config_midstream frame_limit=400        full table and commit after a 64th burst; frame length
case=commit_order                            commits before and after a 64th burst, a table behind
                                             a commit
case=commit_order stall=92 seed=7            the same with output stalls that delay the runs
case=reset_midframe                          resets of four cycles in mid-frame, in configuration,
                                             with a commit waiting, with outputs waiting, and at
                                             each of the eight phases of a run's scanline period,
                                             each followed by a table that leaves a quarter of the
                                             registers unwritten
case=reset_midframe gap=20 stall=93 seed=5   the same with gaps and heavy stalls
case=errors                                  second burst, lost burst, repeated and skipped blocks
case=delays                                  delays at 0, 239.875, beyond and negative; saturation
                                             and rounding
case=random, three seeds                     random tables, data, errors and resets, with three
                                             patterns of gaps and stalls
===========================================  =========================================================

Results
-------

The figures below come from ``signoff run signoff/grebe_bf.toml --only
lock,design,bench`` and ``--only mutants,coverage`` on the RTL of this
revision.

=======================  ========================================================
Item                     Result
=======================  ========================================================
bench                    12 of 12 runs pass in Verilator, 1.5 s in all
simulator                12 of 12 runs pass in the four-state simulator
line rate                40.82 MS/s a scanline (frame period 392 cycles)
coverage                 100% of lines (423) and branches (157)
mutants, all modules     bar of 26 of 30 met
mutants, control logic   bar of 14 of 20 met
=======================  ========================================================

The testbench was seen to fail on a corrupted expected block, a flipped error
check, a missing and an extra final block, a frame limit of 391 cycles against
the measured 392, its watchdog, a missing case file, and on a stand-in design
that broke the handshake rules and the reset bounds.

SRAM clock and gate-level simulation
------------------------------------

The clock pins of each SRAM pair are hung on the register clock tree through a
buffer of their own (``sram_N_clock_buffer``), at a tap chosen so that the pair
is clocked ahead of its memory-port registers. These are the address, enable
and write-enable registers of ``grebe_memory_port``, on the ungated tree, and
its write-data registers, which are clocked through the port's clock gate
(``u_portN.u_data_gate``) with the port's write select as enable. The leaf
nets below that gate are clock nets like any other, but a tap must never be
taken from them.

The sign-off command's gate-level simulation flattens the final netlist
without its buffers, so every net of the ungated tree, the SRAM taps included,
becomes the ``clk`` port in the simulation. The SRAMs and their registers then
see the same edge in the same time step whatever their lead, and the
zero-delay model sets no lower bound on the lead. A tap below a clock gate
stays a gated clock in the model, as in silicon.

An earlier final netlist failed every gate-level case while the ``u_port0``
pair was clocked 53 ps after its memory-port registers. The failure was
reproduced on a copy of the signed-off database, with the input of
``sram_0_clock_buffer`` moved in turn to a leaf net of the address registers
and to a leaf net below ``u_port0.u_data_gate``. Each netlist was simulated by
the sign-off command's gate-level check and compared by its equivalence check.
The leads were measured on the parasitics of the signed-off layout, without the
new wire.

======================================  ===============  ===============  =================
Tap of ``sram_0_clock_buffer``          Lead, SS and FF  Gate-level runs  Equivalence items
======================================  ===============  ===============  =================
``clknet_4_1_0_clk`` (signed off)       90.4, 44.3 ps    12 of 12         6 of 6
``clknet_leaf_81_clk`` (address         -35.0, -24.7 ps  12 of 12         6 of 6
registers of ``u_port0``)
``clknet_leaf_6__12311_`` (below        -62.8, -34.1 ps  0 of 12          5 of 6
``u_port0.u_data_gate``)
======================================  ===============  ===============  =================

The runs are those of the final netlist, each from three random starts and
from all ones. The gated tap fails every run from every start with the
message of the earlier netlist, ``block 0 (segment 1, block 0) mismatch``
(at 387 ns in ``case=errors``). The equivalence check names the pins::

   fail macros: 2 of 8736 macro inputs differ from the synthesised netlist:
        u_port0.u_sram_odd.u_macro/clk, u_port0.u_sram_even.u_macro/clk

A copy of the SRAM model that prints every access of ``u_port0``'s macros was
run in ``case=errors`` from the first random start, on the signed-off netlist
and on the gated one. The two agree until the first wrong write, at 74.5 ns.

=========  ===============================  ====================================  =========
Time (ns)  Macros of ``u_port0``            Signed-off netlist                    Gated tap
=========  ===============================  ====================================  =========
74.5       ``u_sram_even``, ``u_sram_odd``  write of address 63, data 0 (last     no edge
                                            word of the clear after reset)
320.5      ``u_sram_even``                  write of address 16                   no edge
324.5      ``u_sram_even``                  write of address 40                   no edge
327.5      ``u_sram_even``                  write of address 8                    the same
364.5 on   both                             reads                                 no edge
=========  ===============================  ====================================  =========

By 387 ns the signed-off netlist had made 136 writes and 48 reads on the pair,
the gated one 127 writes and 2 reads. Every write that reached the gated
macros had the same time, address and data as in the signed-off run, so no
input was sampled after its register had updated. The macros missed the edges
at which the gate was closed. A write was kept only when another write to the
port followed in the next cycle, which held the gate open, and every read was
lost because reads and writes never share a cycle.

The Liberty view of ``fakeram7_64x256`` has setup and hold arcs of 50 ps at
every corner on ``addr_in``, ``we_in``, ``ce_in`` and ``wd_in`` against
``clk``, and a 218 ps arc from ``clk`` to ``rd_out``. With the gated tap and
no repair after the move, static timing (``report_checks -path_delay min``)
reports hold at the pair's inputs as follows.

===============================  ==================  ===================  ================
Pin                              Hold slack, SS      Hold slack, FF       Signed off, FF
===============================  ==================  ===================  ================
``u_sram_even.u_macro/addr_in``  34.9 ps             -16.9 ps             47.7 ps
``u_sram_even.u_macro/wd_in``    14.5 ps             -22.3 ps             37.1 ps
``u_sram_odd.u_macro/addr_in``   2.4 ps              -26.8 ps             37.8 ps
``u_sram_odd.u_macro/we_in``     20.8 ps             -21.7 ps             42.9 ps
``u_sram_odd.u_macro/ce_in``     3.4 ps              -30.4 ps             34.2 ps
===============================  ==================  ===================  ================

Static timing therefore sees a late SRAM clock. The taps are hung before the
hold repair of the clock-tree stage, which pads such paths, and that is why
the earlier layout met hold. What static timing cannot see is the gating
itself, since the pins are still clocked by ``clk`` with a propagated latency.
The failure was a functional fault of the layout. It was neither a race of the
zero-delay model nor a missing timing arc. It is caught by the equivalence
check, which must run on every final layout together with the gate-level
simulation.

The lead that the design relies on is bounded by hold alone. The band below
was derived on the layout of release 1.2, as built by the release 1.2
layout's flow run. Its lower ends come from static timing of the top against
the tile's views at SS and FF, with each SRAM's slack moved by the change of
its lead. Its upper ends come from the tile's read-data budget of 30 ps (constraints
document, section Read data), with each SRAM's earliest read word from static
timing of both levels linked flat.

======  ===========  ====================================  ============  ==========================================  =================
Corner  Lowest lead  Set by                                Highest lead  Set by                                      Leads, release
                                                                                                                     1.2
======  ===========  ====================================  ============  ==========================================  =================
SS      0 ps         hold at SRAM 3 odd ``ce_in``,         154 ps        SRAM 2 even's read word at ``u_tile2``,     110.8 to 134.5 ps
                     140.0 ps of slack at a 128.0 ps                     51.6 ps against the 30 ps budget at a
                     lead, sets none above zero                          133.3 ps lead
FF      30 ps        the same pin, 42.1 ps of slack at a   156 ps        the same read word, 109.4 ps at a 77.0 ps   59.7 to 78.2 ps
                     72.0 ps lead                                        lead
======  ===========  ====================================  ============  ==========================================  =================

The top's hold against the tile's views would allow more, 171.9 ps at SS and
175.2 ps at FF (SRAM 2 odd's read data at ``u_tile2``, 37.4 ps of slack at a
134.5 ps lead and 97.0 ps at a 78.2 ps lead). Those ends count the hold slack
inside the present tile layout, which changes whenever the tile is built
again, while the budget holds for every tile layout. The lower end at FF lies
29.7 ps under the lowest lead built (SRAM 6 even, 59.7 ps), and the upper end
at SS 19.5 ps over the highest (SRAM 2 odd, 134.5 ps). The lower ends of
release 1.1, 16 ps at SS and 48 ps at FF, came from the hold slack of that
layout at the SRAM inputs and do not carry over to a new tree.

Setup leaves far more room. The register-to-SRAM paths at SS allow a lead of
444 ps (SRAM 2 even ``wd_in``, 310.8 ps of slack at a 133.3 ps lead), and the
read paths at SS, with at least 618.5 ps of slack at the tile pins, set no
lower end above zero.

``make sram-lead`` holds every SRAM to this band. It reads the clock arrivals
section of the stage report after the last repair (``eco/stage.rpt``) at the
slow and fast corners, and it fails when a lead lies outside the band, when
an SRAM has no line, or when a line of the section does not parse. A lead is
the mean clock arrival at the pair's memory-port registers less the arrival
at the SRAM's clock pin. The signed-off layout of release 1.0 had leads of
80.5 to 97.2 ps at SS and 42.8 to 52.7 ps at FF. On the stage report of the
release 1.2 layout's flow run it prints::

   slow: 16 SRAM leads from 110.8 to 134.5 ps, band 0 to 154 ps
   fast: 16 SRAM leads from 59.7 to 78.2 ps, band 30 to 156 ps
   PASS: sram-lead, every SRAM leads its memory-port registers within the band at slow and fast (build/grebe_bf/eco/stage.rpt)

``make sram-lead-selftest`` feeds it the same report with SRAM 0 even leading
by 2 ps at FF and by 200 ps at SS, and with the section left out, and it fails
on each for its own reason. It also fails on the clock arrivals of both
reproduced taps, written by the same report procedure. A tap below a clock
gate that happened to land within the band would pass it, so the gating has a
check of its own. The tap search of the top's clock-tree stage takes no tap
below a clock gate, and the stage stops with an error if a hung buffer ends
up below one. ``make sram-clock`` reads the final netlist and requires every
SRAM clock pin to be reached from ``clk`` through buffers and inverters
alone. It fails on a copy of the final netlist with ``sram_0_clock_buffer``
moved below ``u_port0.u_data_gate``.

Surviving mutants
-----------------

Six mutants survive the bench, four of the slice's draw and two of the tile's.
Each was tried on a mutated copy against the cases, and each is listed with the
reason no legal input shows it. None was proved equivalent by a tool.

==========================================  ==================================================
Mutant                                      Reason
==========================================  ==================================================
tile scanline counter not cleared at the    every run has exactly NL scanlines and reset
start of a run (``grebe_tile``, line 152)   clears the counter, so it is zero when a run
                                            starts
tile scanline wrap compared with 55 in      the counter is cleared at each run start, and it
place of 39 (``grebe_tile``, line 153)      rests at 40 only between runs, where no product
                                            uses the weight
sequencer copy spacing counter bit 1        the held configuration beats and the next run are
inverted (``grebe_frame_sequencer``)        released two cycles early; the tiles copy their
                                            banks four edges after the copy is issued, while a
                                            released ring word reaches a pending bank no
                                            earlier than seven edges after it
sum tree valid register without reset       its input register is cleared at the first reset
(``grebe_sum_tree``)                        edge and the next stage is held in reset at the
                                            second, so any reset of two cycles flushes it
partial sender ``part_valid`` without       the beat counter keeps its reset, so a stray
reset (``grebe_partial_sender``)            ``part_valid`` lasts one cycle, which the sum
                                            tree's own reset clears for any reset of three
                                            cycles or more
delay generator run flag without reset      the sequencer clears ``seq_run`` one edge before
(``grebe_delay_generator``)                 the tile's reset begins and holds it low through
                                            the memory clear, so the flag only loads zero
==========================================  ==================================================

The ring node's clock-gate enables of the pending weight pairs survived an
earlier draw of the cases. The reset cases now leave a quarter of the
registers unwritten after each reset, and both are caught.
