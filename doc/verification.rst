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

=========================================  =========================================================
Run                                        Purpose
=========================================  =========================================================
case=workload frame_limit=400              14 frames saturated, ``out_ready`` high; line rate
case=stalls gap=30 stall=40 seed=3         input gaps and output stalls
case=config_midstream frame_limit=400      full table and commit after a 64th burst; frame length
case=commit_order                          commits before and after a 64th burst, a table behind
                                           a commit
case=commit_order stall=92 seed=7          the same with output stalls that delay the runs
case=reset_midframe                        resets of four cycles in mid-frame, in configuration,
                                           with a commit waiting, with outputs waiting, and at
                                           each of the eight phases of a run's scanline period,
                                           each followed by a table that leaves a quarter of the
                                           registers unwritten
case=reset_midframe gap=20 stall=93 seed=5 the same with gaps and heavy stalls
case=errors                                second burst, lost burst, repeated and skipped blocks
case=delays                                delays at 0, 239.875, beyond and negative; saturation
                                           and rounding
case=random, three seeds                   random tables, data, errors and resets, with three
                                           patterns of gaps and stalls
=========================================  =========================================================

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
