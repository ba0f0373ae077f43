# Grebe-BF

Grebe-BF is one slice of the synthetic-aperture beamforming front end of a
handheld 3-D ultrasound probe chip. It stores the 16-sample bursts of 64
channels in sixteen 64x256 SRAMs and forms 40 fixed-focus scanlines at
40 MS/s each, by delay, linear interpolation, channel summation and
apodization. It is a hard macro on ASAP7 at 1.0 GHz, built from eight copies
of a hardened tile (`grebe_tile`) inside the top (`grebe_bf`).

![Routed slice](doc/pictures/grebe_bf_routed.png)

**Status: release 1.2, at revision eb419c0 (tag `release-1.2`).** A fresh
clone of revision 74ea70a, whose layouts and checks the release revision
keeps, ran `make signoff` in one piece: SIGNOFF PASS for the tile
(`signoff/grebe_tile.toml`, 27 passed) and for the top
(`signoff/grebe_bf.toml`, 29 passed), and every own check passed, the
crosstalk check at SS and FF included. The same clone, brought to the release
revision, which adds the views' bounds and their check and changes no input
of a layout stage, then ran `make views`, the tile's corrected views and
their check, and `make release` (section Release 1.2, and the run record
Release 1.2 runs, which gives the verdict lines). Continuous integration
passed on another fresh clone (10 of 10 steps). Release 1.2 raises the slack
with coupling above 10 ps at both levels, and its views bound both the view
writer's timer and static timing of the layout. Release 1.1 stays buildable
from its tag `release-1.1` (revision 4c22f1f), and release 1.0 from
`release-1.0` (revision bf792af). No limit stands open: `signoff/pending`
holds no row. The RTL is frozen at revision f087a0c, and the testbench is
the one the locked limits hold. The chip team's reference is the integration
notes (`doc/integration.rst`).

## Targets and results

Every figure comes from the clean `make signoff` at 74ea70a (the run record
Release 1.2 runs), whose `--record` runs wrote `runs/signoff.csv`, unless the
run column names another step. The sign-off command's check that made a
figure is named in the run column.

| Target | Limit | Tile | Top | Run |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS | PASS | `make signoff` |
| release bars | SIGNOFF PASS with `--release` | PASS | PASS | `make release` |
| setup slack, SS, 0.63 V, 100 C, 5% OCV | at least 0 | +80.3 ps | +66.0 ps | slack |
| hold slack, FF | at least 0 | +8.7 ps | +10.7 ps | slack |
| flat timing across the levels | at least 0 | | setup +75.4 ps, hold +9.5 ps | `make flat-timing` |
| setup at SS and hold at SS and FF with coupling between wires | at least 0 (setup at least +10 ps) | setup +46.39 ps, hold +16.36 and +6.18 ps | setup +23.51 ps, hold +23.64 and +10.16 ps | `make crosstalk-tile`, `make crosstalk-top` |
| port registers from the mean clock arrival, as the sign-off command's clocks check measures it, at the corner it reports | at most 30 ps | 14.1 ps | 21.8 ps | clocks |
| clock-pin slew, typical | at most 60 ps | 45.2 ps | 30.9 ps | clocks |
| SLVT share of cells | at most 25% | 16.1% | 9.5% | floorplan check, final layouts |
| starting utilization | 58% tile, 52% top | 57.4% | 52.1% | floorplan check |
| outline | 1:3 tile, 1.6:1 top | 47.1 x 136.1 um | 496.4 x 310.2 um | floorplan check |
| outline goal | 6,410 um2 tile, 154,000 um2 top | 6,408 um2 | 153,988 um2 | goals |
| plain channels between tiles | at most 10 um | | 4.34 um in pairs, 7.9 um between rows | floorplan check |
| static IR drop, SRAMs at 3.5 mW (estimate) | 1.0% tile, 2.0% top | 0.31% | 1.44% | ir |
| DRC, router markers | none beyond a stock block's | 0, in 36 of the tile's 70 windows | 0, in 320 of the top's 1,600 windows, with 144,420 markers of 14 stock rules not judged | drc, routing |
| scan chains | at most 1,500 flops | 4 of 1,110 to 1,111 | 32 of 1,324 to 1,326 | `make scan-shift` |
| bit-slice report | every lane register in its band | pass, 2,816 registers | pass, `u_tile0` to `u_tile7` | `make tile-bitslice-final`, `make top-bitslice` |
| timing views against the routed layout | no point more than 0.01 ps optimistic against static timing, none more than 2 ps or 2% beyond the more pessimistic timer | pass, 932 points of 84 arcs | pass, 1,132 points of 108 arcs; `out_ready`'s hold kept above static timing, as the writer gives it | `make tile-liberty-check`, `make top-liberty-check` (the run record Timing views bounding both timers) |
| line rate, workload | at least 40 MS/s a scanline | 40.82 MS/s | | bench |
| bit-exact output, every run | 12 of 12 | pass | pass | bench, gatesim |
| line and branch coverage | 90% | 100%, 100% | 100%, 100% | coverage |
| mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | 28 of 30, 18 of 20 | mutants |
| cells (planned 25,000 and 13,000) | estimates | 20,762 synthesized, 24,149 placed | 14,408 synthesized, 26,171 placed, 11,942 of them added by the flow | size, placement, `make top-added-cells` |
| cells of the slice, placed | estimate 213,000 | | 219,363 (top and eight tiles) | placement |
| power, workload, TT | | 8.6 mW | 182.2 mW, SRAMs at 3.5 mW each and by their Liberty tables; 134.9 mW with the SRAMs at the 3.5 mW estimate alone, the figure for the chip's budget (estimate) | power, power view |

Timing rests on the SRAM's typical-only view derated by 10%, so the read
paths, the SRAM power and the drop are estimates. A DRC run covers a sample
of windows of each level, and the SRAMs in it are abstract views (the
integration notes, section Sign-off coverage).

The port-register row is the sign-off command's own measure. The port
registers' distance from the mean that the floorplan document (section Clock
tree) and the integration notes (section Clock) give comes from the flow's
stage report after the repair round at SS, 14.8 ps at the top of release 1.1
(13.1 ps in release 1.0). It is a different measure and is not judged
against the limit.

## Release 1.2

Release 1.2 is revision eb419c0 (tag `release-1.2`). It raises the
slack with coupling at both levels above 10 ps, times hold with coupling at SS
as well as at FF, makes the timing views bound both the view writer's timer
and static timing, makes the crosstalk check show that coupling is on, and
derives the tile's read-data budget from the SRAM clock lead that the top
builds. The RTL and the testbench are those of release 1.0. Release 1.1 stays
buildable from its tag. The figures of release 1.2 come from the clean
`make signoff` of 74ea70a and the `make views` of the release revision
(the run record Release 1.2 runs).

| Target | Release 1.1 | Release 1.2 | Met |
|---|---|---|---|
| setup with coupling at SS, tile and top, at least +10 ps | +2.49 ps, +5.91 ps | +46.39 ps, +23.51 ps | yes |
| hold with coupling at FF and at SS, each level, at least 0 | FF only: +4.23 ps, +6.00 ps | FF +6.18 ps, +10.16 ps; SS +16.36 ps, +23.64 ps | yes |
| views: no arc or table more optimistic than static timing | 4 `out_ready` and 80 `in_data` hold tables lowered to it | every corrected table bounds static timing and the writer at every sampled point; see the run record Release 1.2 runs for the check's verdicts | yes, at every corner of both levels (1,132 points of 108 arcs at the top, 932 of 84 in the tile) |
| crosstalk check's self-tests, each failing for its own reason | two, both failing for other reasons | four | yes |
| tile read-data `-min` against the lead built at the top | 100 ps budget, 78 ps possible | 30 ps, covering a lead of 154.9 ps at SS (highest built 134.5 ps) | yes |
| tile cells placed, at most 24,761 | 24,561 | 24,149 | yes |
| top cells added by the flow, at most 13,000 | 12,630 | 11,942 | yes |
| slice placed cells, at most 225,000 | 223,305 | 219,363 | yes |
| everything release 1.1 passed still passes | all pass | all pass, except that the tiles' power by group rises further (8.6114 mW a tile) | yes, apart from power, which release 1.1 already missed |

| Figure | Release 1.1 | Release 1.2 | Run |
|---|---|---|---|
| setup slack, SS, tile and top | +42.2 ps, +120.1 ps | +80.3 ps, +66.0 ps | slack, clean `make signoff` |
| hold slack, FF, tile and top | +10.3 ps, +10.3 ps | +8.7 ps, +10.7 ps | slack, clean `make signoff` |
| flat timing, setup and hold | +39.1 ps, +10.7 ps | +75.4 ps, +9.5 ps | `make flat-timing` |
| tile setup, hold at SS, hold at FF with coupling | +2.49, +10.89, +4.23 ps | +46.39, +16.36, +6.18 ps | `make crosstalk-tile` |
| top setup, hold at SS, hold at FF with coupling | +5.91, +30.39, +6.00 ps | +23.51, +23.64, +10.16 ps | `make crosstalk-top` |
| tile hold buffers | 1,096 | 1,727 | tile stage report |
| top hold cells | 2,831 | 2,650 | `make top-added-cells` |
| write-bus and partial-bus repeaters | 2,858, 3,216 | 3,086, 2,684 | `make top-added-cells` |
| top placed cells | 26,817 | 26,171 | `make top-added-cells` |
| SLVT share, tile and top | 10.2%, 11.3% | 16.1%, 9.5% | floorplan check, final layouts |
| SRAM leads, SS and FF | 102.9 to 117.7 ps, 52.9 to 72.4 ps | 110.8 to 134.5 ps, 59.7 to 78.2 ps | `make sram-lead` |
| `sram-lead` band, SS and FF | 6 to 154 ps, 31 to 160 ps | 0 to 154 ps, 30 to 156 ps | `make sram-lead` |
| tile power, workload, TT | 8.4209 mW | 8.6114 mW | power, clean `make signoff` |
| slice power, workload, TT | 181.3 mW | 182.2 mW | power, clean `make signoff` |

The changes, each with its run record:

1. Views (the run record Release 1.2 runs, section Timing views). Each view now bounds both the view writer's timer and static
   timing of the layout: check tables and late clock-to-output tables take the
   larger value, early ones the smaller, at every column and between columns.
   The check fails a view that is optimistic against static timing at any
   sampled point, or more than 2 ps or 2% beyond the more pessimistic timer.
   The integration notes (section Timing views) say why. An ngspice run of the
   kit's AO33x2 shows that both timers are early on `out_ready`'s arc (run
   record Timing views bounding both timers).
2. Tile coupled setup (Coupled setup margin at both levels). The tile now
   repairs setup with the coupling terms after global routing, at a margin of
   30 ps, and its scan flops may be resized, so the holding registers that
   drive 54 to 68 um can grow. No net needed wider spacing.
3. Top coupled setup (the same record). The round read the ports' paths
   4.4 ps kinder in setup with two corners loaded, because the timer aligns
   the ports' virtual clocks over every corner loaded. Its repairs with the
   coupling terms now run in a session of one corner each, FF then SS, and
   repeat on their own extraction until they meet 3 ps of hold and 15 ps of
   setup. The worst path of release 1.1 (`u_tile5` to `scan_out[22]`) went
   with it; the worst is now `u_tile6` to `scan_out[24]`.
4. Crosstalk check (Crosstalk on the final layouts). It sets the model's
   coupling switch, fails where no endpoint loses slack, prints its limits
   and fails where they differ from the committed ones, and has four
   self-tests.
5. Coverage (the same record). Hold is timed with coupling at SS too. The
   clock trunks carry the tree builder's rule of double spacing; coupling on
   the leaves stays unmodelled (Open items).
6. SRAM clock lead (the constraints document, section Read data). The tile's
   read-data `-min` is 30 ps, derived from flat timing of both levels, and
   `sram-lead`'s band comes from the release 1.2 layout.

## Release 1.1

Release 1.1 is revision 4c22f1f (tag `release-1.1`). It passes the crosstalk check at both
levels, which release 1.0 failed on setup, and cuts the top's hold cells and
added cells. The RTL and the testbench are those of release 1.0.
Figures of release 1.0 come from its clean sign-off run (the run record
Release 1.0 runs), and those of release 1.1 from the clean `make signoff` of
4c22f1f (the run record Release 1.1 runs), whose final layouts are byte for
byte those of the first candidate f44044d and of the last crosstalk trial.
The first candidate's views failed their own Liberty check on the hold of
`out_ready`: the place-and-route tool's timer, which writes the views, times
one early arc on that path (an AO33x2 in the output FIFO's count) 8 ps
shorter than the open static timer that sign-off and the check use, so the
written hold lay up to 8.3 ps above static timing of the layout. Revision
4c22f1f set such tables to static timing, lowering them. The views now bound
both timers instead: check tables and late clock-to-output tables take the
larger value, early ones the smaller, so `out_ready`'s hold keeps the
writer's value. Their check fails a view more than 0.01 ps on the optimistic
side of static timing, or more than 2 ps or 2% beyond the more pessimistic
timer (the integration notes, section Timing views).

| Figure | Release 1.0 | Release 1.1 | Run |
|---|---|---|---|
| sign-off verdict, tile and top | PASS, PASS | PASS, PASS | clean `make signoff` |
| timing views against the routed layout | pass, 108 arcs | pass, 108 arcs at 4c22f1f; 1,160 points bounding both timers since | `make views`, `make top-liberty-check` |
| setup slack, SS, tile and top | +31.2 ps, +86.9 ps | +42.2 ps, +120.1 ps | slack, clean `make signoff` |
| hold slack, FF, tile and top | +10.3 ps, +8.6 ps | +10.3 ps, +10.3 ps | slack, clean `make signoff` |
| tile setup at SS with coupling (without) | -47.06 ps (+25.70 ps) | +2.49 ps (+39.09 ps) | `make crosstalk-tile`, runs x1 and x2 |
| tile hold at FF with coupling (without) | +4.33 ps (+10.66 ps) | +4.23 ps (+10.65 ps) | `make crosstalk-tile`, runs x1 and x2 |
| top setup at SS with coupling (without) | -236.47 ps (+74.17 ps) | +5.91 ps (+101.72 ps) | `make crosstalk-top`, runs x1 and x2 |
| top hold at FF with coupling (without) | +1.80 ps (+7.90 ps) | +6.00 ps (+10.96 ps) | `make crosstalk-top`, runs x1 and x2 |
| top cells added by the flow | 18,421 (1,442.9 um2) | 12,630 (910.1 um2) | `make top-added-cells` |
| top hold cells | 7,471 | 2,831 | `make top-added-cells` |
| write-bus repeaters | 2,909 | 2,858 | `make top-added-cells` |
| partial-bus repeaters | 3,849 | 3,216 | `make top-added-cells` |
| top placed cells (taps and fill out) | 32,689 | 26,817 | `make top-added-cells` |
| slice placed cells, top and eight tiles | 229,177 | 223,305 (tile 24,561) | placement |
| top cell area | 4,642 um2 | 4,100.8 um2 | placement, clean `make signoff` |
| top SLVT share of cells | 2.3% | 11.3% | floorplan check, final layouts |
| SRAM leads, SS | 80.5 to 97.2 ps | 102.9 to 117.7 ps | `make sram-lead` |
| SRAM leads, FF | 42.8 to 52.7 ps | 52.9 to 72.4 ps | `make sram-lead` |
| port registers from the mean clock arrival, clocks check | 15.7 ps | 11.2 ps | clocks, clean `make signoff` |
| static IR drop, top | 1.21% | 1.49% | ir, clean `make signoff` |
| power, workload, TT | 182.0 mW | 181.3 mW | power, clean `make signoff` |
| power for the chip's budget, SRAMs at 3.5 mW alone (estimate) | . | 134.0 mW | power view of `make views` |

The tile keeps its release 1.0 count of 24,561 placed cells, since its
repair round only resizes cells; the clean run's placement check gives it.

| Target | Release 1.0 | Release 1.1 | Met |
|---|---|---|---|
| cells added by the flow at most 10,000 | 18,421 | 12,630 | no, the bus repeaters below |
| hold cells at most 4,000 | 7,471 | 2,831 | yes |
| write-bus repeaters at most 1,100 | 2,909 | 2,858 | no, after three attempts (best 2,198, with 1,505 gcell edges over) |
| partial-bus repeaters at most 500 | 3,849 | 3,216 | no, after three attempts (best 2,984, with a region for the sum tree) |
| slice at most 221,000 placed cells | 229,177 | 223,305 | no |
| top cell area at most 4,180 um2 | 4,642 um2 | 4,100.8 um2 | yes |
| power of no group higher than in release 1.0 | tiles 67.30, SRAMs by Liberty 47.3, top logic 8.0, clock 3.4 mW | tiles 67.37, SRAMs by Liberty 47.27, top logic 7.67, clock 3.00 mW | no, after three attempts: the tiles are 0.07 mW (0.1%) higher (best in-target trial 8.4088 mW a tile, at 155 more cells a tile and +0.1 ps of coupled setup, not taken) |
| setup at SS and hold at FF with coupling at least 0, both levels | setup failed at both | +2.49 and +4.23 ps tile, +5.91 and +6.00 ps top | yes |
| everything release 1.0 passed still passes | all pass | all pass | yes |

The three attempts on the bus repeaters were wire estimates that follow
extraction, a placement of the sum tree and of the write-bus registers, and
stronger repeaters. Each missed. The repeaters are put in by the repair of
the timing-driven global placement and by setup repair, and under the
coupling terms the buses need them for delay, because a 256-bit bus whose
bits all switch in one cycle loses about 70% of its wire delay to its
neighbours. The run record Bus repeaters: estimates, placement and strength
gives the trials.

0. Testbench lock. The sign-off lock now holds `tb/`, `tests/cases/`,
   `design.json`, `designs/grebe_tile.json` and both limits files, and
   `signoff lock` passes with 23 locked files. Nothing changed in the bench.
1. Crosstalk. The crosstalk check times each level's final layout with and
   without the router's coupling terms and joins `make signoff` at both levels,
   with its self-test. The tile repairs setup with the coupling terms in its
   routed round, by sizing alone. The top repairs setup with them after global
   routing and hold and setup with them in its routed round, and holds its
   outputs to an 80 ps transition. Both levels pass (the run record Crosstalk
   on the final layouts, section Release 1.1).
2. Recovery. The top's scan segments are ordered by the clock tree, hold
   repair takes the kit's RVT delay cells, and the SRAM clock leads its
   registers by 110 ps at SS. With the repair against coupling, the hold cells
   fell from 7,471 to 2,831 and the added cells from 18,421 to 12,630. The wire
   estimates follow the platform's extraction rules, and `make top-estimates`
   compares them with the extracted wires.
3. Targets. The hold cells and the crosstalk check meet their targets. The
   top's cell area meets its target too, and everything release 1.0 passed
   passes, the views' checks included. The added cells, the bus repeaters
   and the slice's cell count miss theirs, and so does the power by group by
   0.07 mW: the tile's repair against coupling moved 210 cells to other
   threshold voltages, which raised each tile from 8.413 to 8.421 mW. Three
   attempts to win it back (the router's power recovery, slower flavours
   ahead of the coupled repair, and the same by sizing alone) lost the
   coupled setup or cost 1,240 cells in the slice (the run record Tile power:
   threshold voltages under the coupling terms).
4. Smaller points. The power view gives the slice's power with every SRAM at
   the 3.5 mW estimate alone, the figure for the chip's budget. The DRC row
   above says what a run covers, and the port-register row names its measure.
   The crosstalk check takes each stage's critical input in each timing and
   stops on a SPEF that leaves more than 1% of the nets unannotated. The
   coupling model is turned off without resetting the router's other
   settings, so the top keeps its repair against crosstalk off. The pictures
   are drawn by the flow from the layouts of the revision.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module a file (`rtl/tile`, `rtl/top`) |
| `macros/` | behavioural model of the SRAM macro |
| `model/` | Python reference model and the generator of the test cases |
| `tests/cases/` | generated stimulus and expected output (`make cases`) |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC of each level and mode (`func`, `shift`) |
| `flow/` | floorplan, power grid, placement, clock tree, routing and ECO scripts of each level |
| `checks/` | the project's own checks, for what sign-off does not measure |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `doc/` | specification, interface, floorplan, constraints, verification, integration, design review |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | the tool-specific make includes, synthesis script and versions (see `tools/README.rst`) |

## Use

The project needs the machine's tools: the synthesis, place-and-route,
simulation and equivalence tools named in `tools/README.rst`,
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, OpenSTA (`sta`), Verilator, KLayout,
Python 3 with pytest, and the `signoff` command, which is the project's
sign-off.

| Command | Result |
|---|---|
| `bash .ci/run` | the test command: installs the test runner and runs `make ci` |
| `make cases` | regenerates the test cases from the reference model |
| `make bench` | builds the testbench in Verilator and runs its twelve runs |
| `make synth` | synthesizes both levels |
| `make tile-final`, `make top-final` | each level from its netlist to GDS |
| `make views` | the hand-off views in `build/handoff/` with their manifest, the integration figures and the views' own checks |
| `make release` | the sign-off command with the release bars, at the tile and then at the top |
| `make top-added-cells` | the top's added cells by the net class they serve |
| `make top-estimates` | the top's wire estimates of placement and global routing against the extracted wires, on 36 long nets |
| `make crosstalk-tile`, `make crosstalk-top` | each level's final layout timed with and without the router's coupling terms, setup at SS, hold at SS and hold at FF |
| `make checks-selftest` | every own check on a bad input, each of which must fail |
| `make signoff` | every level from the sources to GDS, the sign-off command at each level, and the own checks |

`make ci` runs the reference model's tests, the check that the committed cases
are current, the sign-off command's lock, design, bench, mutants and coverage
checks at both levels, the tile's flow through global placement with its gate
checks and an equivalence proof of that netlist, the floorplan check, and the
sign-off command's early runs of both levels. Build results go to `build/`,
which may be a link to a cache folder.

## Open items

- The two timers differ on `out_ready`'s hold. The view writer's timer
  times the fall from `B2` to `Y` of an AO33x2 whose `A1` and `B1` share a
  net at 35.6 ps at SS, the open static timer at 43.8 ps, with the same slew
  (35.8 ps), load (0.53 fF) and derate, so the written hold lies 6.6 to
  8.3 ps above static timing at SS, 5.2 ps at TT and 3.7 ps at FF. The cause
  in the writer's timer was not traced. The open timer takes the cell's
  table for `A1` low (46.08 ps before derate), which that net does not
  allow; the least table that can occur gives 50.95 ps, and a
  transistor-level simulation of the cell 50.84 ps, so both timers are
  early on this arc. The views keep the writer's larger hold (the run record
  Timing views bounding both timers). The writer also leaves out paths
  through an arc between two outputs of one cell, which makes the written
  setup of `out_ready` up to 11.75 ps too small; the correction raises it.
- With parasitics read, the open static timer keeps the port load that a
  net was reduced with and takes a later `set_load` only where it is larger.
  The views' correction and check therefore time each output load with the
  parasitics read again.
- Six mutants survive, each with the reason no legal input shows it (the
  verification document, under Surviving mutants).
- The SRAM's timing and power views are estimates: a typical-only Liberty
  derated by 10%, and 3.5 mW per SRAM.
- The SS and FF parasitics come from the kit's one set of extraction rules,
  so the fast corner's hold uses the same wires as the slow one.
- Targets of release 1.1 that stay open after three attempts each (section
  Release 1.1, and the run record Bus repeaters: estimates, placement and
  strength): the top's added cells (11,942 in release 1.2 against at most
  10,000), the write-bus repeaters (3,086 against 1,100) and the partial-bus
  repeaters (2,684 against 500). Under the coupling terms the buses need
  their repeaters for delay, not for slew. The slice's placed cells now meet
  that release's target (219,363 against 221,000).
- The power by group stays above release 1.0's in the tiles, and more so in
  release 1.2: 8.6114 mW a tile against 8.4132 mW (8.4209 mW in release 1.1),
  1.59 mW for the eight. The repair with the coupling terms after global
  routing moves cells to faster threshold voltages (16.1% SLVT against 10.2%)
  and resizes the scan flops, and the read data's 30 ps budget takes 631 more
  hold buffers. The three attempts of release 1.1 are in the run record Tile
  power: threshold voltages under the coupling terms; none was repeated on
  the release 1.2 tile.
- Crosstalk is judged by the project's own check on the router's coupling
  model, since the sign-off command's timing has no coupling terms. At the
  top the tiles are timed by their views, so coupling between the top's wires
  and a tile's own wires is not covered. The worst paths with coupling at the
  top are scan outputs of the upper tiles, whose scan pins face the die's
  north edge while every scan port lies on its south edge (+23.51 ps on
  `u_tile6` to `scan_out[24]`).
- Coupling on the clock leaves is not modelled. The router's model leaves
  clock nets out of its coupling terms, so the crosstalk check sees no clock
  arrival move. At the top every level above the leaves is at double
  spacing. In the tile the port net, the trunk and the nets into the clock
  gates are (10 of the 42 nets above the leaves); the four buffer trees under
  clock gates are not, since the tile built with the rule on every level led
  to a top that failed setup with coupling by 17.92 ps. The leaves (5,537 um
  of wire in the tile and 14,555 um at the top in release 1.2) keep the
  default rules. A bound derived from data nets of the same length and slew
  was tried on the release 1.1 layouts and gave no usable figure, so it is
  not a check (the run record Crosstalk on the final layouts, section
  Coupling switch, hold at SS and the clock tree).
- The top's repair rounds do not repair clock nets. In one run of release
  1.2's development a tree net drove four leaf buffers up to 150 um away at
  337.8 ps of slew at SS, against 320 ps, and sign-off's electrical check
  failed on it; the release layout has no such net. Nor does a round take out
  hold cells that later repairs made needless: in the run with the tile's
  tree at double spacing four of them stood on a path with 161 ps of hold
  slack at FF (the run record Coupled setup margin at both levels).
- The read data's 30 ps budget covers an SRAM clock lead 20.4 ps above the
  highest lead built at SS, not the 25 ps margin of its first derivation
  (the constraints document, section Read data).
- The top's tree stage reads -42.4 ps of setup on a partial bus in its stage
  report where the flow's own repair of that stage ended at +86.0 ps. The
  repair's session estimates the nets that it built at about half the load
  that a new session on the saved database gives them (8.39 against 16.78 fF
  on a 76 um net); what its estimate rests on is not kept in the database
  and was not found (the floorplan document, Repair and routing). The
  estimate check compares a new session's estimates with extraction, not
  those of the repair's own session.
- Twice the spacing on the long nets was tried against coupling and
  dropped: the extraction stopped on 58 nets that touched another net's
  metal although the router reported no violation (the run record Crosstalk
  on the final layouts). The cause was not traced.
