Grebe-BF specification
======================

Grebe-BF is one slice of the synthetic-aperture beamforming front end of a
handheld 3-D ultrasound probe chip. It stores the 16-sample bursts of 64
channels in sixteen SRAMs and forms fixed-focus scanlines from them by delay,
linear interpolation, channel summation and apodization. The chip carries four
slices for its 256 subarray channels. The slice is a hard macro on ASAP7,
clocked at 1.0 GHz, built as two levels: eight copies of one hardened tile
(``grebe_tile``) inside the top (``grebe_bf``).

What is seen at the ports and registers is given in the interface
specification. This document gives the architecture, the budgets and how they
were derived. The floorplan is given in the floorplan document and the timing
constraints in the constraints document.

Data flow
---------

A block is 16 consecutive samples of one channel: one burst on the input, one
SRAM word. Every channel produces one block every 400 cycles (16 samples at
40 MS/s on the 1 GHz clock), so the slice works in frames of one block for
each channel.

=======  =================================================================  ==============
Phase    Action                                                             Length
=======  =================================================================  ==============
load     the 64 bursts of block b are written, in any channel order,        64 cycles or
         each to word b mod 16 of its channel                               more
run      every tile forms NL scanlines from blocks b-15 to b, one window    320 cycles
         a cycle, NL x 8 x 16/LANES windows in all; no word is written
=======  =================================================================  ==============

A frame therefore takes 384 cycles plus the turnaround between the phases,
which must stay within 16 cycles to keep up with the ADC. The run phase is 80%
of the 400-cycle frame.

The sizing parameter ``LANES`` is the number of window lanes in a tile. It is
16, so a window is a whole block and NL = 40 scanlines. With 8 lanes a window
is half a block and NL = 20. Either way a tile forms 320 windows a frame.

Memory
------

Tile t owns the SRAM pair of its eight channels. The even SRAM holds the words
of even block indices and the odd SRAM those of odd indices, so each of the 64
words of an SRAM is one channel and one of eight block indices. The pair holds
16 blocks of 8 channels, the 256 latest samples of each.

A window is 17 samples (16 outputs and one more for the interpolation) and
starts at sample 16b-Di-1. Its first sample is at word offset 15-Di[3:0], so
the 17 samples always span two adjacent words, one even and one odd, and each
SRAM of the pair is read exactly once a window. The oldest sample a window can
reach is 16b-Di-1, and the pair holds samples back to 16b-240, so Di is
clamped to 239 and the delay to 239.875.

Number formats
--------------

=====================  =========================================================
Quantity               Format
=====================  =========================================================
input sample           14-bit two's complement in bits 13:0 of a 16-bit lane
delay D(c,s)           unsigned 8.3, clamped to 0 to 239.875
BASE[c]                unsigned 8.3 (11 bits), one per channel
STEP[c]                signed 8.3 (12 bits), one per channel
WEIGHT[s]              unsigned 10 bits, one per tile and scanline
interpolated sample    17-bit signed, (8-f) x[n-Di] + f x[n-Di-1]
channel sum            20-bit signed, eight channels
apodized partial       30-bit signed
tree sum               33-bit signed, eight tiles
output sample          (tree sum + 2^13) >> 14, saturated to 16 bits
=====================  =========================================================

The widths follow from the ranges: 14 bits times 8 gives 17 bits, eight
channels add 3 bits, the 10-bit weight gives 30 bits, and eight tiles add 3
more. Every value before the rounding is exact.

The delay of channel c for scanline s is BASE[c] + s x STEP[c], accumulated
across the run and clamped afterwards. The accumulator needs 18 bits, because
39 x STEP spans -79,872 to 79,833 eighths.

Levels and units
----------------

==========  ===========================  ================================================
Level       Unit                         Function
==========  ===========================  ================================================
grebe_bf    reset pipeline               port register and stages to every unit and tile
grebe_bf    input stage                  port register, skid buffer, tag decode, frame
                                         rules, ``in_error``
grebe_bf    memory port, one a pair      address, enable and write registers beside each
                                         SRAM, a write-data register, the clear
grebe_bf    frame sequencer              load and run phases, block index, memory clear,
                                         output credits, commit ordering
grebe_bf    configuration injector       ring words from configuration beats, count of
                                         words on the ring
grebe_bf    sum tree                     eight partial beats added, rounded, saturated,
                                         assembled into 16-sample blocks
grebe_bf    output stage                 block FIFO and ``out_*`` port registers
grebe_bf    SRAM wrapper                 sixteen ``fakeram7_64x256`` behind one module
grebe_tile  ring node and registers      pending and active banks of BASE, STEP, WEIGHT
grebe_tile  delay-address generator      D(c,s) per window, both word addresses, offset
                                         and fraction
grebe_tile  read-word holding registers  the two words, one column of bits a lane
grebe_tile  aligner                      17 of the 32 held samples
grebe_tile  interpolator                 one 17-bit sample a lane
grebe_tile  accumulator                  one 20-bit single-cycle add a lane
grebe_tile  apodizer                     20 x 10 multiply a lane, two stages, once per
                                         eight windows
grebe_tile  partial sender               four lanes (120 bits) a beat, four beats a
                                         scanline
==========  ===========================  ================================================

The tiles run in lockstep because they receive the same registered sequencer
signals, so the sum tree receives the eight partial beats of a scanline in one
cycle. SRAMs and clock gates stand behind wrapper modules (``grebe_sram``,
``grebe_clock_gate``). There is no synchronizer, because there is one clock.

Output credits
--------------

The tiles cannot stall once a window is issued. The sequencer therefore
reserves a place in the output FIFO before it issues the windows of a
scanline, and the reservation ends when the block leaves the FIFO. When
``out_ready`` is held low the run pauses between scanlines. The FIFO holds the
blocks that are in flight between window issue and the FIFO, plus one, so that
the credits never throttle a saturated run.

Configuration
-------------

A full table is 584 bits a tile: eight BASE and STEP pairs (23 bits each) and
NL weights of 10 bits. The ring word carries 24 data bits, so a BASE and STEP
pair or two weights fill one word, and a tile needs 8 + NL/2 = 28 words. The
whole table is 224 words, 28 configuration beats of eight slots. The injector
sends one word a cycle, so a table takes about 224 cycles plus the ring's
return of about 20 cycles, and fits in one 320-cycle run.

A commit applies to the first frame completed after it on the input port. The
sequencer issues the copy (``seq_apply``) only when the ring is empty and no
window is in flight, so a run never mixes two tables. Configuration beats that
follow a commit wait in the input stage until the copy is done.

Clocks and modes
----------------

There is one clock, ``clk``, with no generated clock and no asynchronous
domain. The chip's PLL makes it at 25 times the 40 MS/s ADC clock.

======  ======  ==============================  ==========================
Mode    Period  Case analysis                   Uncertainty (setup, hold)
======  ======  ==============================  ==========================
func    1.0 ns  ``scan_en`` = 0                 30 ps, 8 ps
shift   10 ns   ``scan_en`` = 1                 30 ps, 8 ps
======  ======  ==============================  ==========================

The targets hold at SS, 0.63 V, 100 C with 5% OCV, and hold is also met at FF.

The top's clock tree balances its registers to the tiles' internal registers,
not to the tile clock pins. Port registers stay within 50 ps (5% of the period)
of the mean clock arrival, since the port budgets count from that mean. Each
SRAM clock pin is clocked before the registers that drive its inputs, by 64.8
to 131.6 ps at SS as built (README, Targets and results). The SRAM needs its
inputs held 50 ps after its clock and the hold uncertainty is 8 ps, so data
launched at the same edge must reach none of the 4,224 SRAM input pins (256
data, 6 address, write and chip enable, sixteen times) sooner than 58 ps after
the SRAM clock. The early SRAM clock gives that margin without a delay chain on
each pin, and the read path gains the same lead.

Reset
-----

``rst_n`` is synchronous and active low. It is registered at the port and
pipelined to every unit and tile. Its minimum length is four cycles, as the
interface specification states. Every register that holds state has a
synchronous reset, so one active edge in reset clears it, and the pipeline
delays the pulse without shortening it. The clock gates of reset registers are
enabled during reset. After reset the top writes zero to all 64 words of every
SRAM (64 cycles) with ``in_ready`` low, so the history is defined and the
reference model starts from zeros.

Scan
----

Scan is mux-D with ASAP7's SDFH flops, which have only QN, so the chains
invert. The flops are swapped after the floorplan and the chains stitched by
placement after the first global placement. The tile has four chains of about
1,000 flops and the top 32 chains, each a segment of the top followed by one
tile chain, so no chain is longer than 1,500 flops. Clock gates are ICG cells
whose test enable is ``scan_en``, on the configuration banks, the holding
registers, the apodizer, the write-data registers and the FIFO. Scan ports are
declared in the RTL of both levels.

Timing plan
-----------

==================================  ======  ================================================
Path                                Cycles  Note
==================================  ======  ================================================
tile address register to read word  3       tile register, memory-port register, SRAM, tile
                                            holding register; 5 are allowed
SRAM read to holding register       1       218 ps typical, derated 10% at sign-off; 305 ps
                                            budgeted at SS (cells slow 1.4 times), plus up
                                            to 80 um of wire, as an estimate
accumulator                         1       20-bit add in a loop, cannot be pipelined
apodizer                            2       pipelined, no multicycle path
tile partial to tree input          1       up to 370 um, the same stages on all eight paths
sum tree                            2 to 3  carry-save, then one carry-propagate add
ports                               1       inputs into registers, outputs from registers
==================================  ======  ================================================

There is no timing exception. The tile's port budgets are derived in the
constraints document.

The read loop is the tightest path between the levels. With the smallest lead
built, its data leaves the SRAM at most 305 - 64.8 = 240 ps after the mean
clock edge at SS. With 80 um of wire and the holding register's setup and the
uncertainty, about 585 ps of the cycle remain.

Size
----

The plan's cell counts were estimates. The first synthesis of the full RTL at
``LANES`` = 16 (``make synth``, the synthesis rules in ``tools/``) replaced
them as follows.

==========================  ===========  =============  ==============================================
Item                        Planned      Synthesized    Note
==========================  ===========  =============  ==============================================
tile cells                  25,000       20,762         4,442 flops; 23,557 instances once placed, with
                                                        scan, taps and repair buffers
tile cell area              3,560 um2    3,129 um2      3,453 um2 with scan flops
tile die                    45 x 136 um  47.1 x 136.1   58% starting utilization at 1:3
top cells of its own        13,000       14,408         6,868 flops
top cell area               2,400 um2    2,650 um2      without the SRAMs and tiles
SRAMs                       16           16             33.25 x 46.8 um, 24,900 um2 in all
==========================  ===========  =============  ==============================================

``LANES`` stays at 16. The 8-lane tile synthesizes to about 12,200 cells, much
farther from the planned 25,000. The tile is below its estimate because its
holding registers keep only the 14-bit field of each lane (448 flops instead of
512) and because the aligner is a rotation of the held pair rather than a
full crossbar. The top is above its estimate because its flops are ASAP7's
DFFHQN cells, whose inverted output needs an inverter wherever the true value
is used, and because each SRAM pair has its own 256-bit write-data register
beside it (2,176 flops). The planned sizes are therefore corrected to about
21,000 cells for the tile and 14,400 for the top's own logic. The outline of
the top is derived in the floorplan document.

The sign-off limits' ``cells`` figure (50,000 for the tile, 26,000 for the
top) is a ceiling at twice each level's estimate, because synthesis settings
alone move a count by about half; the comparison with the estimates is the
table above.

RTL freeze and outline
----------------------

The RTL is frozen at revision f087a0c, the last change that the sign-off runs
called for (the assertions arm only once reset has been held for its minimum
length, so that gate-level runs from random start states pass). Any later RTL
change needs a reason from a report, a review or a failing test.

The outline follows from the frozen netlists and the starting utilizations.

=====  ===============================================  ==================  =========
Level  Figures it rests on                              Die (um)            Area um2
=====  ===============================================  ==================  =========
tile   3,453.1 um2 of cells with scan flops at 58%      47.088 x 136.080    6,407.7
       of a 1:3 core (44.928 x 133.920 um, 57.4%)
top    76,159 um2 of macros (8 tiles, 16 SRAMs) and     496.368 x 310.230   153,988
       2,650 um2 of cells with 393 um2 of taps at 52%
       of a 1.6:1 core (152,251 um2)
=====  ===============================================  ==================  =========

The tile's core is 832 sites by 496 rows. Its width is rounded up to a
multiple of 0.432 um, the smallest step that is whole in the placement site
(0.054 um) and in the vertical track pitches of M4 (0.036 um) and M5
(0.048 um), so that the lane pins and the core edge stay on track. Its height
is rounded up to whole rows in each of the 16 lane bands (31 rows of 0.27 um
a lane). Both roundings take the starting utilization from 58% to 57.4%, and
1.08 um of margin on each side gives the die.

Routing and power
-----------------

The tile routes signals on M1 to M6, with power straps on M5 and M6 and its
supply pins on M6. The top routes signals up to M7. M8 and M9 carry only
power and are joined down to the tiles' M6 pins and to the SRAMs' M4 pins
through M5 and M6 straps. The slice is fed at its M9 straps, where the chip's
grid lands.

The static drop limit of 3% per rail is shared between the levels, because
their drops add: 2.0% for the top and 1.0% for the tile. Each level's drop is
judged at SS, from its power on the workload there. Every SRAM is assumed
to draw 3.5 mW. That figure is an estimate, since the SRAM view is abstract.

Verification
------------

A Python reference model, bit-exact at the ports, gives the expected output of
every test case from the order of the accepted input beats. The self-checking
top-level testbench reads those cases, drives the ports with random gaps and
stalls, and compares every output block. The tile is tested where it stands,
inside the top.

==================  ===================================================================
Run                 What it covers
==================  ===================================================================
workload            input saturated and ``out_ready`` high, 14 frames of 40 scanlines;
                    prints ``FIGURE line_rate_msps``
stalls              random input gaps and output stalls
config_midstream    a full table and commit after a frame's 64th burst, frame length
                    checked against 400 cycles
commit_order        commits just before and just after the 64th burst, a second table
                    behind a commit, output stalls that delay a run
reset_midframe      resets of minimum length in mid-frame while the hub goes on, during
                    configuration, with a commit waiting and with outputs waiting, and
                    a beat in the first cycle after each reset
errors              second burst, lost burst, repeated and skipped blocks
delays              delays at 0, 239.875 and beyond, negative, every fraction, saturation
                    and rounding
random              random tables, data, errors and resets, with several seeds
==================  ===================================================================

The throughput goal is a line rate of at least 40 MS/s for each scanline in
the workload run.

Sign-off
--------

The sign-off command judges each level against its configuration
(``signoff/grebe_tile.toml`` and ``signoff/grebe_bf.toml``), which includes the
locked limits of the level. The project's own scripts cover what it does not
measure: a scan shift simulation through every chain, a four-state simulation
in which no control output is unknown after reset, flat timing across the
hierarchy, the bit-slice report, the starting utilization, the width of the
channels between tiles and the SLVT share of cells (at most 25%).
