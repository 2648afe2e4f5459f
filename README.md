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

![Routed block](doc/images/upam_top_routed.png)

The routed partition is in `doc/images/upam_part_routed.png`, and the
static IR drop maps of both levels in `doc/images/ir_upam_part_*.png` and
`doc/images/ir_upam_top_*.png`.

Both levels are routed to GDS at full size and pass a whole run of the
sign-off command: SIGNOFF PASS for `upam_part` and for `upam_top`, on the
layout of commit `a135e45` with the configuration of commit `4315003`
(`runs/signoff/`, `runs/signoff.csv`). The design is not yet signed off as
a whole, because one of the project's own checks still misses: the clock
skew over the block (see Open and `signoff/pending`).

## Targets and results

Figures come from the layout of commit `a135e45` and its sign-off runs
(`runs/07_signoff_both_levels.rst`; `runs/runs.rst` for every run).

| target | specification | measured | status |
|---|---|---|---|
| clock | 150 MHz at slow, 1.08 V, 125 C, every mode and corner | sign-off: setup +0.114 ns, hold +0.082 ns (partition); +0.208 ns, +0.084 ns (block) | met |
| flat timing | the hierarchy as one | func slow setup +0.067 ns, func fast hold +0.006 ns, every mode passes | met |
| pixel period | 256 cycles at 4 lanes | 256 (`FIGURE pixel_cycles`, workload run) | met |
| outline | 3.5:1, within 6.5 mm2 | 4,767 x 1,362 um, 6.49 mm2; at 62% the cells need 6.26 mm2 (RTL freeze) | met |
| utilization | 62% | partition 63.1%, top region 69.0%, block 59.2% (routed) | within the 70% check |
| channels | at most 40 um | 39.84 um | met |
| cells | about 136,000 | partition 23,312 (x4), top 37,097 at synthesis | met |
| scan chains | at most about 1,500 flops | partition 939, top at most 1,171; every chain shifts in simulation | met |
| clock skew | 0.6 ns in a partition, 0.8 ns over the block | 0.52 ns; 0.83 ns at slow (0.49 ns between registers) | block open |
| static IR drop | 1.3% partition, 0.7% block | partition 0.28% VDD, 0.29% VSS; block 0.63%, 0.63% | met |
| power, virus run | estimate 0.35 to 0.42 W | partition 67.0 mW, block 330.7 mW (typical) | recorded |
| bench | every run passes | 10 of 10 runs, 4 and 2 lanes; 20 of 20 on the netlists | met |
| coverage | 90% of lines and branches | 100% at both levels, 3 points excluded with reasons | met |
| mutants | 85% and 70% caught | both levels pass | met |
| equivalence | last netlist equal to the RTL | both final netlists proved | met |
| sign-off | SIGNOFF PASS at every level | `upam_part` PASS, `upam_top` PASS | met |

## Using the repository

The project needs the installed `signoff` command (the sign-off), IHP
SG13G2 under `$PDK_ROOT`, OpenROAD, OpenSTA, Verilator, Yosys, KLayout and
the team tools listed in `tools/README.rst`, which also says which tool runs
each step.

| command | what it does |
|---|---|
| `make ci` | the test command: lint, the bench, sign-off of sources, bench, mutants and coverage at both levels, both levels to GDS with their slack and router violations checked, the floorplan checks, early sign-off of both placed levels, the netlist simulations and the equivalence proofs with their fault cases |
| `make bench` | builds the bench once and runs every run of `design.json` (`LANES=2` for the second build) |
| `make synth`, `make place`, `make gds` | synthesis, placement, and both levels to GDS |
| `make views` | the partition's LEF and one Liberty view a corner |
| `make cases` | regenerates the bench's expected values from the reference model |
| `make signoff` | rebuilds both levels, runs the sign-off on the partition then the block, and the project's own checks (skew, flat timing, TopMetal2, drop maps, netlist simulations on the final netlists) |

`build/` is made afresh by every step. Runs repeat exactly at a fixed
`THREADS` (default 4); a different count rebuilds every layout stage.

## Contents

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file (`common/`, `part/`, `top/`) |
| `tb/` | the self-checking top-level bench and its run list |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated stimuli and expected values, and the bad inputs of the project's own checks |
| `constraints/` | SDC by level, with the mode from `SIGNOFF_MODE` |
| `flow/` | one Tcl script per layout stage, and per-level settings |
| `scripts/` | utilization, floorplan check, flow check, GDS merge, skew, flat timing, drop maps, netlist simulations, pictures |
| `signoff/` | sign-off configurations, locked limits, coverage exclusions and `pending` |
| `doc/` | `plan.rst` (specification), `interface.rst`, `design_review.rst` |
| `runs/` | the run table, a record of each run that decided something, `signoff.csv` and sign-off excerpts |
| `tools/` | the team tools' commands, synthesis script and versions |

## RTL freeze

The RTL is frozen at commit `af509a1`. Later RTL changes need a reason from
a report, a review or a failing test. The outline that 62% gives is in
`doc/plan.rst` (Floorplan, RTL freeze).

## Open

- Clock skew over the block reads 0.83 ns at slow against 0.8 ns: the outer
  partitions' banks, which lead their own registers by about 0.41 ns by
  design, against the top region's latest registers. Between registers the
  spread is 0.49 ns. The top's tree brings the outer partitions' clock about
  0.2 ns earlier than the inner ones and the top region; balancing them is
  the next step.
- Hold at the fast corner is +0.006 ns in the flat timing of the whole
  hierarchy, against +0.082 ns at the partition alone, so the margin left is
  small.
- Surviving mutants without a port-visible effect are listed in
  `tb/README.rst` with the reason for each.
