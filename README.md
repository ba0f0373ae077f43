# Grebe-BF

Grebe-BF is one slice of the synthetic-aperture beamforming front end of a
handheld 3-D ultrasound probe chip. It stores the 16-sample bursts of 64
channels in sixteen 64x256 SRAMs and forms 40 fixed-focus scanlines at
40 MS/s each, by delay, linear interpolation, channel summation and
apodization. It is a hard macro on ASAP7 at 1.0 GHz, built from eight copies
of a hardened tile (`grebe_tile`) inside the top (`grebe_bf`).

![Routed slice](doc/pictures/grebe_bf_routed.png)

**Status: release 1.0, at revision bf792af (tag `release-1.0`).** A fresh clone of that revision
ran `make signoff` in one piece (SIGNOFF PASS for the tile,
`signoff/grebe_tile.toml`, and for the top, `signoff/grebe_bf.toml`, with
every own check passing), then `make views`, which built every hand-off view
with its manifest and passed the views' own checks, and `make release`, which
passed the release bars at both levels (SIGNOFF PASS grebe_tile: 28 passed;
SIGNOFF PASS grebe_bf: 30 passed). Continuous integration passed on another
fresh clone. The run record Release 1.0 runs gives the verdict lines, the
manifest's checksums and what each step took. No limit stands open:
`signoff/pending` holds no row. The RTL is frozen at revision f087a0c. The
chip team's reference is the integration notes (`doc/integration.rst`).

## Targets and results

Every figure comes from the clean `make signoff` at bf792af, whose
`--record` runs left `runs/signoff.csv` as the clean run at 5285b09 wrote it
(the run records Release 1.0 runs and Clean sign-off from a fresh clone),
unless the run column names a release or views step. The sign-off
command's check that made a figure is named in the run column.

| Target | Limit | Tile | Top | Run |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS | PASS | `make signoff` |
| release bars | SIGNOFF PASS with `--release` | PASS | PASS | `make release` |
| setup slack, SS, 0.63 V, 100 C, 5% OCV | at least 0 | +31.2 ps | +86.9 ps | slack |
| hold slack, FF | at least 0 | +10.3 ps | +8.6 ps | slack |
| flat timing across the levels | at least 0 | | setup +25.7 ps, hold +4.8 ps | `make flat-timing` |
| port registers from the mean clock arrival | at most 30 ps | 23.4 ps | 15.7 ps | clocks |
| clock-pin slew, typical | at most 60 ps | 45.3 ps | 26.8 ps | clocks |
| SLVT share of cells | at most 25% | 9.6% | 2.3% | floorplan check, final layouts |
| starting utilization | 58% tile, 52% top | 57.4% | 52.1% | floorplan check |
| outline | 1:3 tile, 1.6:1 top | 47.1 x 136.1 um | 496.4 x 310.2 um | floorplan check |
| outline goal | 6,410 um2 tile, 154,000 um2 top | 6,408 um2 | 153,988 um2 | goals |
| plain channels between tiles | at most 10 um | | 4.34 um in pairs, 7.9 um between rows | floorplan check |
| static IR drop, SRAMs at 3.5 mW (estimate) | 1.0% tile, 2.0% top | 0.30% | 1.21% | ir |
| DRC, router markers | none beyond a stock block's | 0 | 0 | drc, routing |
| scan chains | at most 1,500 flops | 4 of 1,110 to 1,111 | 32 of 1,324 to 1,326 | `make scan-shift` |
| bit-slice report | every lane register in its band | pass, 2,816 registers | pass, `u_tile0` to `u_tile7` | `make tile-bitslice-final`, `make top-bitslice` |
| timing views against the routed layout | within 1% or 0.5 ps | pass, 84 arcs | pass, 108 arcs, `out_ready`'s setup tables raised by 4.04 to 12.95 ps to static timing | `make tile-liberty-check`, `make views` |
| line rate, workload | at least 40 MS/s a scanline | 40.82 MS/s | | bench |
| bit-exact output, every run | 12 of 12 | pass | pass | bench, gatesim |
| line and branch coverage | 90% | 100%, 100% | 100%, 100% | coverage |
| mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | 28 of 30, 18 of 20 | mutants |
| cells (planned 25,000 and 13,000) | estimates | 20,762 synthesized, 24,561 placed | 14,408 synthesized, 32,689 placed, 18,421 of them added by the flow | size, placement, `make top-added-cells` |
| cells of the slice, placed | estimate 213,000 | | 229,177 (top and eight tiles) | placement |
| power, workload, TT | | 8.4 mW | 182.0 mW, SRAMs at 3.5 mW each | power |

Timing rests on the SRAM's typical-only view derated by 10%, so the read
paths, the SRAM power and the drop are estimates.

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
| `make checks-selftest` | every own check on a bad input, each of which must fail |
| `make signoff` | every level from the sources to GDS, the sign-off command at each level, and the own checks |

`make ci` runs the reference model's tests, the check that the committed cases
are current, the sign-off command's lock, design, bench, mutants and coverage
checks at both levels, the tile's flow through global placement with its gate
checks and an equivalence proof of that netlist, the floorplan check, and the
sign-off command's early runs of both levels. Build results go to `build/`,
which may be a link to a cache folder.

## Open items

- The view writer leaves out paths through an arc between two outputs of
  one cell (the kit's full adders time `SN` from `CON`), which made the
  written setup of `out_ready` 4.0 to 12.9 ps too small. `make views` raises
  such tables to static timing of the routed slice; only `out_ready`'s two
  setup tables a corner needed it. The correction rests on the open static
  timer that the views' check also uses, and the check samples between table
  points so that it does not read the raised values back.
- The sign-off command's lock check did not apply in the clean sign-off run
  at bf792af, whose clone had no locked limits beside it; the release runs
  compared the lock and passed it.
- Six mutants survive, each with the reason no legal input shows it (the
  verification document, under Surviving mutants).
- The SRAM's timing and power views are estimates: a typical-only Liberty
  derated by 10%, and 3.5 mW per SRAM.
- The SS and FF parasitics come from the kit's one set of extraction rules,
  so the fast corner's hold uses the same wires as the slow one.
- The cell counts are estimates of the requirements. The slice places
  229,177 cells against about 213,000, with the top's write-bus and partial
  nets buffered beyond their limits' need (the floorplan document, Cells
  added to the top).
