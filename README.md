# Grebe-BF

Grebe-BF is one slice of the synthetic-aperture beamforming front end of a
handheld 3-D ultrasound probe chip. It stores the 16-sample bursts of 64
channels in sixteen 64x256 SRAMs and forms 40 fixed-focus scanlines at
40 MS/s each, by delay, linear interpolation, channel summation and
apodization. It is a hard macro on ASAP7 at 1.0 GHz, built from eight copies
of a hardened tile (`grebe_tile`) inside the top (`grebe_bf`).

![Placed slice](doc/pictures/grebe_bf_placed.png)

**Status: not signed off.** The RTL, reference model and testbench are
complete and pass. Both levels are synthesized and placed at 1.0 GHz. The
clock trees, routing, views and the whole sign-off runs are in progress; what
is open is listed below and in `signoff/pending`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| line rate, workload | at least 40 MS/s a scanline | 40.82 MS/s | bench, RTL |
| bit-exact output against the model | every run | 12 of 12 runs pass | bench, RTL |
| mutants caught, all and control | 26 of 30, 14 of 20 | bars met at both levels | mutants, RTL |
| line and branch coverage | 90% | 100% and 100% | coverage, RTL |
| tile setup slack at SS, placed | at least 0 ps (within 50 ps at placement) | +8.5 ps | tile placement |
| top setup slack at SS, placed | at least 0 ps (within 50 ps at placement) | +90.6 ps | top placement |
| tile cells (planned 25,000) | estimate | 20,762 synthesized | synthesis |
| top cells of its own (planned 13,000) | estimate | 14,408 synthesized | synthesis |
| SLVT share of cells | at most 25% | tile 11.8%, top 0.3% | synthesis |
| tile starting utilization | 58% | 57.4% | tile floorplan |
| top starting utilization, aspect | 52%, 1.6:1 | open (floorplan rework) | top floorplan |
| channels between tiles | at most 10 um | 4.3 um in pairs, row channel open | top floorplan |
| static IR drop | 2.0% top, 1.0% tile | not yet run | |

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
| `doc/` | specification, interface, floorplan, constraints, verification, design review |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | the tool-specific make includes, synthesis script and versions (see `tools/README.rst`) |

## Use

The tools are those of the machine: the synthesis, place-and-route,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD-flow-scripts
with the ASAP7 platform, Verilator, and the `signoff` command, which is the
project's sign-off and must be installed.

| Command | Result |
|---|---|
| `make cases` | regenerates the test cases from the reference model |
| `make bench` | builds the testbench in Verilator and runs the twelve runs |
| `make synth` | synthesizes both levels |
| `make tile-place`, `make top-place` | floorplan and placement of each level |
| `make ci` | the continuous-integration steps; `bash .ci/run` is the test command |

Build results go to `build/`, which may be a link to a cache folder.

## Open items

- The lock plans 50,000 cells for the tile and 26,000 for the top, twice the
  requirements' estimates; listed in `signoff/pending`.
