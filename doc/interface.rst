Grebe-BF interface
==================

Grebe-BF stores the 16-sample bursts of 64 channels and forms fixed-focus
scanlines from them by delay, linear interpolation, channel summation and
apodization. This document gives what is seen at the ports of the slice
(``grebe_bf``) and of its hardened tile (``grebe_tile``), the configuration
registers, and the outcome wherever two requests meet on one resource. It is
complete enough to build a reference model and a testbench from. Every rule is
stated in the order of the input port, so the output never depends on the
timing of ``in_valid`` or ``out_ready``.

``LANES`` is the window lane count (16) and ``NL`` the number of scanlines,
2.5 times ``LANES`` (40). A frame is one block of 16 samples for each of the 64
channels.

Slice ports
-----------

All ports are synchronous to the rising edge of ``clk``. Outputs are driven
from registers, and every input except ``out_ready``, ``scan_en`` and
``scan_in`` is captured by a port register. ``out_ready`` passes through about
two gates into the FIFO's pointer and output registers, because registering it
would cost a bubble or a repeated transfer.

=============  =====  =====  ===================================================
Port           Dir    Width  Function
=============  =====  =====  ===================================================
clk            in     1      clock, 1.0 GHz in function, 100 MHz in scan shift
rst_n          in     1      synchronous reset, active low
in_valid       in     1      input beat offered
in_ready       out    1      input beat accepted when both are high
in_tag         in     11     beat kind and address, see below
in_data        in     256    16 lanes of 16 bits, lane i in bits 16i+15:16i
in_error       out    1      sticky protocol error, cleared only by reset
out_valid      out    1      output block offered
out_ready      in     1      output block taken when both are high
out_line       out    6      scanline index of the block, 0 to NL-1
out_data       out    256    16 output samples, sample i in bits 16i+15:16i
scan_en        in     1      scan shift enable, low in function
scan_in        in     32     scan chain inputs
scan_out       out    32     scan chain outputs, low in the RTL
=============  =====  =====  ===================================================

Both handshakes follow the usual valid/ready rules. A beat is transferred in a
cycle where valid and ready are both high. While ``out_valid`` is high and
``out_ready`` is low, ``out_line`` and ``out_data`` hold. ``in_ready`` never
depends on ``in_tag`` or ``in_data`` in the same cycle, and ``out_valid`` never
depends on ``out_ready`` in the same cycle. After the memory clear, ``in_ready``
is high unless the input holds two beats, the first of which waits for the
memory, the injector or a copy.

Input beats
-----------

``in_tag[10]`` separates sample bursts from configuration beats.

======================  ==========================================================
Field                   Meaning
======================  ==========================================================
in_tag[10] = 0          sample burst
in_tag[9:6]             block index k, the block number modulo 16
in_tag[5:0]             channel c, 0 to 63
in_data lane i          sample i of the block; bits 13:0 hold the 14-bit two's
                        complement sample, bits 15:14 are ignored
in_tag[10] = 1          configuration beat
in_tag[9]               commit, taken after the beat's ring words
in_tag[8]               ignored
in_tag[7:0]             slot mask; bit j set sends slot j
in_data[32j+31:32j]     ring word of slot j, sent in slot order 0 to 7
======================  ==========================================================

A block b holds samples 16b to 16b+15 of its channel, and sample 16b+i is in
lane i.

Sample memory
-------------

Channel c belongs to tile t = c[5:3] as its local channel c[2:0]. Tile t owns a
pair of SRAMs, one for even and one for odd block indices. A sample burst of
block index k is written to word ``{c[2:0], k[3:1]}`` of the even SRAM of the
pair when k[0] is 0, else of the odd one. Each channel therefore keeps its 16
latest blocks, 256 samples. After reset every word holds zero.

For a frame of block b, x(c, n) is sample n of channel c, for n from 16b-240
to 16b+15, read from the word of block index (n div 16) mod 16 and lane
n mod 16 as the memory stands when the frame is complete. It is the 14-bit
field of that lane, sign-extended.

Configuration registers
-----------------------

Each tile has a pending and an active bank. Ring words write the pending bank.
A copy moves the whole pending bank into the active bank, and runs use only the
active bank. Reset clears both banks to zero.

A ring word is addressed to one tile.

================  =========================================================
Bits              Field
================  =========================================================
31:29             tile t, 0 to 7
28:24             register address
23:0              data
================  =========================================================

=============================  =====================================================
Address                        Data
=============================  =====================================================
0 to 7, channel c[2:0]         BASE in bits 10:0, unsigned 8.3; STEP in bits 22:11,
                               signed 8.3 (two's complement, 12 bits)
8 to 8+NL/2-1, pair p          WEIGHT of scanline 2p in bits 9:0 and of scanline
                               2p+1 in bits 19:10, unsigned
8+NL/2 to 31                   no register; the word has no effect
=============================  =====================================================

Unused data bits are ignored. A full table is 8 + NL/2 ring words a tile (28
for NL = 40), 224 in all, which is 28 configuration beats.

Scanline arithmetic
-------------------

For a frame of block b with active table (BASE, STEP, WEIGHT), scanline s of
the frame (0 to NL-1) gives output sample i (0 to 15) as follows.

=====================  =================================================================
Quantity               Definition
=====================  =================================================================
delay                  D(c,s) = BASE[c] + s * STEP[c] in eighths, exact, then clamped
                       to 0 to 1919 (0 to 239.875 samples)
integer and fraction   Di = D div 8, f = D mod 8
interpolated sample    y(c,s,i) = (8-f) * x(c, 16b+i-Di) + f * x(c, 16b+i-Di-1), 17 bits
channel sum            a(t,s,i) = sum of y(c,s,i) over the eight channels of tile t, 20 bits
apodized partial       p(t,s,i) = WEIGHT[t][s] * a(t,s,i), 30 bits
tree sum               q(s,i) = sum of p(t,s,i) over the eight tiles, 33 bits
output sample          (q(s,i) + 8192) shifted right by 14 with sign, then saturated to
                       -32768 to 32767
=====================  =================================================================

Every step before the rounding is exact, so no intermediate ever overflows.
The window of a scanline starts at sample 16b-Di-1 and holds 17 samples, which
always lie in two adjacent words, one of each SRAM.

Frames
------

The slice accepts input beats in order and acts on each in that order. It
keeps the index of the current block and which channels of it have been
written.

====================================================  ========================================
Sample burst (k, c)                                   Outcome
====================================================  ========================================
after reset, before the index first changes           dropped; the first burst seen sets the
                                                      index that is dropped
after reset, first burst whose index differs          opens a frame of block k and is written
frame of k open, channel c not yet written            written
frame of k open, channel c already written            dropped, ``in_error`` set
frame of k complete, k repeated                       dropped, ``in_error`` set
frame of k-1 complete, index k                        opens a frame of block k and is written
                                                      (k-1 is taken modulo 16)
any other index                                       ``in_error`` set; an open frame is closed
                                                      unrun; opens a frame of block k and is
                                                      written
====================================================  ========================================

A frame is complete when its 64th channel is written. It then runs once and
gives NL output blocks, scanline 0 first, each with ``out_line`` = s. Runs give
their blocks in the order the frames were completed. A frame closed unrun gives
no output, and the words it wrote stay in the memory. ``in_error`` rises in the
cycle after the slice acts on the erroneous burst, which can be any number of
cycles after its transfer while it waits behind a run.

Configuration
-------------

Ring words write the pending bank in port order. A commit copies the pending
bank into the active bank. The copy applies to the first frame completed after
the commit beat on the input port. A frame completed before the commit beat
runs with the table it had, even when its run starts later.

Configuration beats after a commit beat are held in the input until that copy
is done, so a later table never reaches the pending bank of a commit that is
still waiting. Sample bursts are not held by a waiting commit. When several
commits precede the 64th burst of a frame, that frame runs with the table of
the last one.

Requests that meet
------------------

=============================================  =============================================
Case                                           Outcome
=============================================  =============================================
sample burst offered while a frame runs        taken into the input register, waits there
                                               until the run has read the memory, then
                                               written; every beat behind it waits too
configuration beat during a run                sent on the ring at once; the run keeps the
                                               active table
configuration beat inside a load               sent on the ring; the frame is complete only
                                               at its 64th burst, so the load lasts longer
commit before the 64th burst of a frame        that frame's run waits for the copy and uses
                                               the new table
commit after the 64th burst of a frame         that frame runs with the old table; the copy
                                               follows its run, and the next frame waits
                                               for the copy
second commit before the first is copied       its beat is held, like any configuration
                                               beat, until the first copy is done
``out_ready`` held low                         blocks wait in the output FIFO; when it is
                                               full the run pauses between scanlines, and
                                               the next sample burst waits in the input
                                               until the run has read the memory; nothing
                                               is lost and the order is kept
reset during any of the above                  see Reset
=============================================  =============================================

Ring words travel one a cycle, so a configuration beat with n slots set takes
n cycles of the injector. A full table (28 beats) takes about 240 cycles
including the ring's return, which fits in one run of 320 cycles.

Reset
-----

``rst_n`` is sampled by a port register and pipelined to every unit and tile.
It must be held low for at least four cycles. Every register that holds state
has a synchronous reset, and the pipeline delays the pulse without shortening
it, so every unit sees at least one active edge in reset. The datapath
registers without reset are qualified by valid bits that are reset.

A reset does the following, whatever the slice was doing.

=================================  ==============================================================
Unit                               State after reset
=================================  ==============================================================
input stage                        input and skid registers empty, ``in_error`` low, drop state
                                   as after power-up
frame sequencer                    no frame open, no run, then the memory clear
memory                             all 64 words of every SRAM written with zero, 64 cycles
configuration banks                pending and active banks zero in every tile
commit                             any waiting commit discarded, held configuration beats lost
ring                               empty
tiles                              no window in flight, accumulators and partial sender idle
sum tree and output FIFO           empty; blocks not yet taken are lost
=================================  ==============================================================

``in_ready`` and ``out_valid`` may fall in the first cycle after ``rst_n`` is
first sampled low, are low from the second cycle on, and stay low until the
memory clear has ended. ``in_error`` is low from the fourth cycle on. With R the first edge at which ``rst_n`` is sampled
high again, ``in_ready`` is first high after edge R+n, with n from 64 to 80. An input beat transferred at the
edge where ``rst_n`` is first sampled low, or at the next edge, is lost, and
so is every beat still held in the input. A frame whose 64th burst was still
held gives no output. An output block transferred
before ``out_valid`` falls is a block of the traffic before the reset. A beat
offered in the first cycle after reset waits and is accepted when ``in_ready``
rises. The hub must send the full table and a
commit again after every reset. Until then the active table is zero, every
weight is zero, and every output sample is zero.

Throughput
----------

With the input saturated and ``out_ready`` high, a frame takes at most 400
cycles: 64 load cycles, 320 run cycles of one window a cycle, and the turnaround
between them. The slice then delivers NL scanlines of 16 samples every 400 ns,
40 MS/s for each scanline. The time from a frame's 64th burst to its first
block is free. It is 32 cycles with ``out_ready`` high and no copy waiting.

Tile ports
----------

The tile is hardened and placed eight times as ``u_tile0`` to ``u_tile7``. Its
inputs are captured by registers and its outputs come from registers, except
that ``rd_data_even`` and ``rd_data_odd`` go straight into the read-word holding
registers and ``scan_out`` is low in the RTL.

==================  ====  =====  =====  ==============================================
Port                Dir   Width  Edge   Function
==================  ====  =====  =====  ==============================================
clk                 in    1      south  clock
rst_n               in    1      south  synchronous reset from the slice's pipeline
tile_id             in    3      south  tile number, tied at the slice
seq_run             in    1      south  issue one window this cycle
seq_start           in    1      south  first window of a run, with seq_run
seq_block           in    4      south  block index of the run, valid with seq_start
seq_apply           in    1      south  copy pending bank to active bank
ring_in_valid       in    1      south  ring word present
ring_in_data        in    32     south  ring word
ring_out_valid      out   1      south  ring word passed on
ring_out_data       out   32     south  ring word passed on
rd_enable           out   1      west   read both SRAMs of the pair
rd_addr_even        out   6      west   even SRAM word address
rd_addr_odd         out   6      west   odd SRAM word address
rd_data_even        in    256    west   even SRAM read data
rd_data_odd         in    256    west   odd SRAM read data
part_valid          out   1      south  partial beat present
part_data           out   120    south  four lanes of 30-bit apodized partials
scan_en             in    1      south  scan shift enable
scan_in             in    4      south  scan chain inputs
scan_out            out   4      south  scan chain outputs
==================  ====  =====  =====  ==============================================

Sequencer signals reach all tiles in the same cycle, so the tiles run in
lockstep and their partial beats reach the sum tree together.

``seq_apply`` is a single-cycle pulse, issued only when no window is in flight
in any tile. The tile copies its pending bank to its active bank at the next
edge after it has registered the pulse.

Windows are issued in scanline order, and within a scanline in local channel
order 0 to 7 (with 8 lanes, half 0 and then half 1 of each scanline, channels
0 to 7 in each half). ``seq_run`` may fall between scanlines and never inside
one. A run has exactly NL x 8 x 16/LANES windows. ``LANES`` is 16 or 8, and an
output block always holds 16 samples.

``seq_apply`` comes no earlier than 15 cycles after the last ``seq_run`` of
the run before it, and for three cycles after ``seq_apply`` the slice sends no
ring word and no ``seq_run``.

The read loop takes three cycles. The tile's address register is loaded at
edge E, the slice's memory-port register at E+1, the SRAM samples the address
at E+2, and the tile's holding registers capture ``rd_data_even`` and
``rd_data_odd`` at E+3. ``rd_enable`` is high for every window.

Each tile passes every ring word from ``ring_in`` to ``ring_out`` through one
register stage, and writes it into its pending bank when the word's tile field
equals ``tile_id``. The ring runs from the slice's injector through ``u_tile0``
to ``u_tile3``, then ``u_tile7`` to ``u_tile4``, and back to the injector, which
counts the words in flight to know when the ring is empty.

A scanline's partial goes out as four beats on consecutive cycles. Beat j
carries lanes 4j to 4j+3, lane 4j+m in bits 30m+29:30m. The first beat leaves
12 cycles after the scanline's last ``seq_run`` cycle, for every scanline and
every tile.

On the west edge, lane i's bits of ``rd_data_odd`` and then of
``rd_data_even`` lie beside lane i's band of rows, lane 0 lowest.
``rd_enable``, ``rd_addr_even`` and ``rd_addr_odd`` lie at mid height, where
the pair's read ports meet. The holding registers keep the 14-bit field of
each lane.

Scan
----

The tile has four scan chains and the slice 32. Chain k of the slice runs from
``scan_in[k]`` through a segment of the slice's own flops, then through chain
k mod 4 of tile k div 4, to ``scan_out[k]``. Scan flops are inserted after
synthesis. ``scan_en`` is held low in function and high in shift, and every
clock gate passes the clock while ``scan_en`` is high.
