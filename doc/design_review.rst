Design review
=============

Reviewers who had no part in the plan worked from the requirements and the
plan alone. Each finding below came with a failing case. R1
to R9 are from the first review and S1 to S3 from a second one. The last
column names the test or run that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - SRAM clock pins 70 ps before the registers that drive them left data
       changing about 30 ps after the SRAM edge at FF, against 58 ps of hold
       need on 4,224 pins.
     - high
     - SRAM clock pins run ahead (specification, Clocks and modes) of their
       driving registers; the top's registers stay balanced to the tiles'
       internal registers.
     - ``make sram-lead`` (each SRAM's lead at SS and FF held to its band);
       hold at FF in sign-off
   * - R2
     - After a reset in mid-frame or a lost burst, counting bursts gave frames
       that mixed two blocks, with ``in_error`` low.
     - high
     - Bursts carry the block index; frames follow it; another index closes an
       open frame unrun and sets ``in_error``; after reset bursts are dropped
       until the index changes.
     - testbench runs reset_midframe and errors
   * - R3
     - The spine between the tile columns was an empty channel 15 times the
       10 um limit, while the tree and FIFO crowded a 21 um strip.
     - high
     - The spine is the top's logic region; the south strip holds only port
       registers.
     - top floorplan script and the floorplan check (channels 4.34 um in
       pairs, 7.9 um between rows); routed layout picture
   * - R4
     - ``in_ready`` could not depend on the tag, so a burst taken during a run
       could be dropped as a duplicate and stall the next load.
     - medium
     - A burst taken during a run waits in the input register for the next
       load.
     - testbench run workload (every run has a burst waiting) and stalls
   * - R5
     - A full table inside a load took about 150 ring cycles against 16 cycles
       of frame slack.
     - medium
     - Configuration is sent after a frame's 64th burst and fits in the run; in
       a load it only lengthens that frame.
     - testbench run config_midstream with the frame limit of 400 cycles
   * - R6
     - A copy at the frame start could give the last scanline in the pipeline
       the new weight with the old delays.
     - medium
     - The copy happens only when no window is in flight; the tile asserts it.
     - testbench runs config_midstream and commit_order; tile assertion
   * - R7
     - One tile chain of about 4,000 flops broke the 1,500-flop limit.
     - medium
     - Four tile chains, 32 top chains of a top segment and one tile chain.
     - scan shift simulation of the tile's four chains (1,110 and 1,111
       flops); chain check of the placed design
   * - R8
     - The read path used the typical 218 ps, and the north row's partial path
       was routed horizontally on the vertical M7.
     - medium
     - The SRAM access is budgeted at 305 ps as an estimate, the partial path
       at 370 um with equal stages; horizontal legs run in the strip, row
       channel and spine, counted in the floorplan document.
     - routed timing of the read and partial paths in sign-off (tile +31.2
       ps; no top path between the tiles and the tree among the misses); cut
       counts in the floorplan document
   * - R9
     - Output registers at up to 580 ps of clock latency were thought to
       consume the 450 ps output budget.
     - none
     - No change. Port budgets count from the mean clock arrival at the
       registers; port registers stay within 50 ps of it.
     - sign-off port skew (15.4 ps at the top, 23.4 ps in the tile) and
       output slack
   * - S1
     - Configuration beats sent after a commit but before the copy overwrote
       the pending bank, so the next run used parts of two tables.
     - high
     - Configuration beats after a commit wait in the input stage until the
       copy is done.
     - testbench run commit_order
   * - S2
     - Whether a commit reached the frame around it depended on the ring's
       drain time and on output stalls, which the hub cannot see.
     - high
     - A commit applies to the first frame completed after it on the input
       port; a frame completed before it keeps the old table.
     - testbench run commit_order, with and without output stalls
   * - S3
     - The state of BASE, STEP, WEIGHT and a waiting commit after reset was
       undefined, so results after reset depended on the implementation.
     - medium
     - Reset clears both banks and any waiting commit; outputs are zero until
       a new table is committed.
     - testbench run reset_midframe
