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

The routed partition is in `doc/images/upam_part_routed.png`, and its static
IR drop maps in `doc/images/ir_upam_part_vdd.png` and `ir_upam_part_vss.png`.

The block is not signed off. Both levels are routed to GDS at full size
with no router violation. The partition passes a whole sign-off run
(SIGNOFF PASS); the block's first whole run failed five checks, which are
listed under Open.

## Targets and results

Layout figures come from commit `a135e45` (see `runs/runs.rst` for each
run), sign-off figures from the run named in each row.

| target | specification | measured | status |
|---|---|---|---|
| clock | 150 MHz at slow, 1.08 V, 125 C | routed, extracted: setup +0.31 ns, hold +0.10 ns (partition); +0.35 ns, +0.10 ns (block) | met in the flow |
| sign-off timing | every mode and corner | partition: setup +0.61 ns, hold +0.086 ns (sign-off of 43299a8); block: setup -0.115 ns at slow (sign-off of 43299a8) | block open |
| pixel period | 256 cycles at 4 lanes | 256 (`FIGURE pixel_cycles`, workload run) | met |
| outline | 3.5:1, within 6.5 mm2 | 4,767 x 1,362 um, 6.49 mm2; at 62% the cells need 6.26 mm2 (RTL freeze) | met |
| utilization | 62% | partition 63.1%, top region 69.0%, block 59.2% (routed) | within the 70% check |
| channels | at most 40 um | 39.84 um | met |
| cells | about 136,000 | partition 23,312 (x4), top 37,104 at synthesis | met |
| scan chains | at most about 1,500 flops | partition 939, top at most 1,171 | met |
| clock skew | 0.6 ns in a partition, 0.8 ns over the block | 0.52 ns; 0.83 ns at slow (0.49 ns between registers) | block open |
| static IR drop | 1.3% partition, 0.7% block | partition 0.28% VDD, 0.29% VSS; block VSS 1.37% (sign-off of 43299a8) | block open |
| bench | every run passes | 10 of 10 runs, 4 and 2 lanes | met |
| coverage | 90% of lines and branches | 100% at both levels, 3 points excluded with reasons | met |
| mutants | 85% and 70% caught | both levels pass | met |
| sign-off | SIGNOFF PASS at every level | partition PASS (43299a8), block FAIL | open |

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

- The block's first whole sign-off run (layout of commit `43299a8`) failed:
  setup by 0.115 ns at slow on a map bank's read-modify-write path, one
  output at 313 fF against 300 fF, static VSS drop of 1.37% against 0.7%
  in an edge strip, the 40 ns shift bound on the reset inputs (limit
  6.666 ns), and LVS, which needs the partition signed off first. Commit
  `a135e45` addresses each of them; the block's sign-off has not been run
  on it yet.
- Clock skew over the block reads 0.83 ns at slow against 0.8 ns: the outer
  partitions' banks, which lead their registers by design, against the top
  region's latest registers. Between registers the spread is 0.49 ns.
- Flat timing across the hierarchy (`make flat-timing`) and the netlist
  simulations on the final netlists run in `make signoff` and have not yet
  been run on the routed layouts.
- Surviving mutants without a port-visible effect are listed in
  `tb/README.rst` with the reason for each.
