# Unity-PAM

Unity-PAM is a 32-channel passive cavitation mapping engine for IHP SG13G2 at
150 MHz. After each therapy burst it captures a 512-sample window of every
element, beamforms every pixel of a grid of up to 512 pixels with delays
computed from the element coordinates, filters each beam with harmonic,
ultraharmonic and broadband combs, and adds the three energies into three
maps that accumulate over bursts. The block holds four hardened partitions
(`upam_part`, 8 channels and 4 RF banks each) and the top logic
(`upam_top`: delay generator, reducer, combs, squarers, integrators, 3 map
banks, register port, readout and BIST sequencer), 19 SRAMs in all.

![Placed block](doc/images/upam_top_placed.png)

The placed partition is in `doc/images/upam_part_placed.png`.

The block is not signed off. Both levels are taken through detailed
placement at full size; clock trees, routing, GDS and the whole sign-off run
are still open.

## Targets and results

Figures come from commit `123ed8e` (see `runs/runs.rst` for each run).

| target | specification | measured | status |
|---|---|---|---|
| clock | 150 MHz at slow, 1.08 V, 125 C | placed WNS +0.60 ns (partition), -0.63 ns (top) | top misses the 5% (-0.33 ns) placement goal |
| pixel period | 256 cycles at 4 lanes | 256 (`FIGURE pixel_cycles`, workload run) | met |
| outline | 3.5:1, within 6.5 mm2 | 4,767 x 1,362 um, 6.49 mm2 | met |
| utilization | 62% | partition 58.4%, top region 76.7%, block 61.1% | top region over |
| channels | at most 40 um | 39.84 um | met |
| cells | about 136,000 | partition 23,300 (x4), top 48,000 | top over its 28,000 estimate |
| scan chains | at most about 1,500 flops | partition met, top 1,575 | top over |
| bench | every run passes | 10 of 10 runs, 4 and 2 lanes | met |
| mutants | 85% and 70% caught | both levels pass | met |
| static IR drop | 1.3% partition, 0.7% top | not run | open |
| sign-off | SIGNOFF PASS at every level | not run | open |

## Using the repository

The project needs the installed `signoff` command (the sign-off), IHP
SG13G2 under `$PDK_ROOT`, OpenROAD, Verilator, Yosys and the team tools
listed in `tools/README.rst`, which also says which tool runs each step.

| command | what it does |
|---|---|
| `make ci` | the test command: lint, the bench, sign-off of sources, bench and mutants at both levels, placement of both levels, the layout checks and the partition's early sign-off |
| `make bench` | builds the bench once and runs every run of `design.json` (`LANES=2` for the second build) |
| `make synth`, `make place` | synthesis and the layout stages of both levels |
| `make views` | the partition's LEF and one Liberty view a corner |
| `make cases` | regenerates the bench's expected values from the reference model |
| `make signoff` | the whole sign-off run, partition first (not yet run) |

`build/` is made afresh by every step.

## Contents

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file (`common/`, `part/`, `top/`) |
| `tb/` | the self-checking top-level bench and its run list |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated stimuli and expected values |
| `constraints/` | SDC by level, with the mode from `SIGNOFF_MODE` |
| `flow/` | one Tcl script per layout stage, and per-level settings |
| `scripts/` | utilization, floorplan check, pictures, content stamps |
| `signoff/` | sign-off configurations, locked limits and `pending` |
| `doc/` | `plan.rst` (specification), `interface.rst`, `design_review.rst` |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | the team tools' commands, synthesis script and versions |

## Open

- The top's own logic is about 48,000 cells and 1.11 mm2 placed, about
  twice the plan's share (design review row 14). Its region is at 76.7% and
  its placed WNS is -0.63 ns; global routing overflows.
- The top's seven `clk` scan chains hold 1,575 flops each, over 1,500.
- Clock trees, routing, antennas, GDS, IR drop, equivalence, gate-level and
  scan-shift simulation and the whole sign-off run have not been run.
- Surviving mutants without a port-visible effect are listed in
  `tb/README.rst`; the partition's survivors in `runs/03_mutants.rst` still
  need better tests.
- RTL freeze is not declared.
