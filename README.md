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

**Release 1.1 is commit `a2b7647`**: release 1.0 with three sticky
saturation flags in `STATUS` (bits 17 to 19), made as a functional ECO on
the routed 1.0 block (`eco/01_saturation_flags/`,
`runs/11_eco_saturation_flags.rst`). In a clean clone of it, one `make
signoff` rebuilt both 1.0 levels and the ECO and gave SIGNOFF PASS for
`upam_part`, `upam_top` and `upam_top_eco` (31 checks, with its `[frozen]`
table and goals) with every project check passing, `make handoff` read
back both sets of views, and the release runs of `upam_part` and
`upam_top_eco` passed (32 checks, every figure compared with the record). The cells
that the ECO added and removed are marked in
`doc/images/upam_top_eco_cells.png`.

Both levels are routed to GDS at full size in the 62% outline
(4,679.04 x 1,336.8 um, 6.25 mm2) and signed off from a clean checkout.
**Release 1.0 is commit `e710d92`**: in a clean clone of it, one `make
signoff` gave SIGNOFF PASS for `upam_part` (28 checks) and `upam_top` (30
checks) with every project check passing (exit status 0), `make handoff`
built and read back every hand-off view, and `make release` passed the
release runs of both levels, which compare every figure with the record
(`runs/10_release.rst`, `runs/signoff/e710d92_*.txt`, `runs/signoff.csv`).

## Targets and results

Figures come from that `make signoff` in a clean clone of commit `e710d92`
(`runs/10_release.rst`; `runs/runs.rst` for every run). The commits after
it change only records and documents, not the design, the flow or the
sign-off configuration.

| target | specification | measured | status |
|---|---|---|---|
| clock | 150 MHz at slow, 1.08 V, 125 C, every mode and corner | sign-off: setup +0.411 ns, hold +0.082 ns (partition); +0.184 ns, +0.081 ns (block) | met |
| flat timing | the hierarchy as one | every mode passes; func slow setup +0.175 ns, fast hold +0.081 ns | met |
| pixel period | 256 cycles at 4 lanes | 256 (`FIGURE pixel_cycles`, workload run) | met |
| outline | 3.5:1, die at most 6,260,000 um2 | 4,679.04 x 1,336.8 um, 6,254,941 um2, 3.500:1 | met |
| utilization | 62% | routed: block 62.8%, partition 63.7%, top region 69.0% (check at most 70%) | met |
| channels | at most 40 um | 20.16 um | met |
| cells | about 136,000 | partition 23,312 (x4), top 37,097 at synthesis | met |
| scan chains | at most about 1,500 flops | partition 939, top at most 1,166; every chain shifts in simulation on the final netlists | met |
| clock skew | 0.6 ns in a partition, 0.8 ns over the block | partition 0.406 ns (slow), 0.171 ns (fast); block 0.496 ns (slow), 0.178 ns (fast) | met |
| static IR drop, virus power | 1.0% partition, 0.7% block | partition 0.73% VDD, 0.67% VSS at the inner pair's tap (0.69%, 0.65% at the outer pair's); block 0.45% VDD, 0.45% VSS (5.34, 5.39 mV) | met |
| static IR drop at 1.15x virus power | 24 mV per rail, both levels added | VDD: partition 10.02 mV + block 6.14 mV = 16.2 mV; VSS: 9.30 + 6.20 = 15.5 mV | met |
| power, virus run | estimate 0.35 to 0.42 W | partition 66.5 mW, block 328.6 mW (typical) | recorded |
| bench | every run passes | 10 of 10 runs, 4 and 2 lanes; 20 of 20 on the netlists | met |
| coverage | 90% of lines and branches | 100% at both levels, 3 points excluded with reasons | met |
| mutants | 85% and 70% caught | both levels pass | met |
| equivalence | last netlist equal to the RTL | both final netlists of commit `e710d92` proved EQUIVALENT by `make equivalence` (scan enable held at 0), the fault case refused | met |
| sign-off | SIGNOFF PASS at every level | `upam_part` and `upam_top` PASS, and PASS as release runs | met |

## Release 1.1 (ECO 1)

Figures from the `make signoff` in a clean clone of commit `a2b7647`
(`runs/11_eco_saturation_flags.rst`, `runs/signoff/a2b7647_*.txt`). The
same run gave SIGNOFF PASS for `upam_part` and `upam_top` of release 1.0
again, with the figures of the table above (block setup +0.184 ns).

| target | specification | measured | status |
|---|---|---|---|
| the change | `STATUS` bits 17 to 19, sticky, write 1 to clear (`doc/interface.rst`) | bench run `saturation` passes on the RTL and, in sign-off's gate simulation, on the synthesized and final netlists (11 of 11 runs, 22 of 22 gate runs); the bounded proof of the flags passes and refuses a copy where the clear wins | met |
| frozen 1.0 design | ports, pins, pin order, outline, placement, clock tree of the routed 1.0 block | `[frozen]` 7 of 7; 19 swept gates and 9 new flops listed with the reason | met |
| ECO size | goals: at most 118 cells added, 590 nets rerouted | 78 cells added, 19 removed, none moved or resized, 385 nets rerouted | met |
| equivalence | ECO netlist equal to the patched RTL; with the flags masked, equal to the 1.0 RTL | both EQUIVALENT (`make equivalence-eco`, `make equivalence-eco-masked`), and both refuse their bad input (1.0 netlist, unmasked ECO netlist) | met |
| timing | every mode and corner, extracted wires | sign-off setup +0.087 ns (the new read data path of bit 19), hold +0.081 ns; flat timing passes, func slow +0.087 ns | met |
| IR drop, virus power | 0.7% block | 0.45% VDD (5.34 mV), 0.45% VSS (5.40 mV), as in 1.0 | met |
| DRC, LVS, antennas | clean | clean | met |
| scan | full scan, every chain shifts | the 9 new flops in the block's chains; all 24 block chains shift on the final netlist | met |
| sign-off | SIGNOFF PASS with the frozen table and goals, release run | PASS, 31 checks; release run PASS, 32 checks, 16 figures compared | met |

## Using the repository

The project needs the installed `signoff` command (the sign-off), IHP
SG13G2 under `$PDK_ROOT`, OpenROAD, OpenSTA, Verilator, Yosys, KLayout and
the team tools listed in `tools/README.rst`, which also says which tool runs
each step.

| command | what it does |
|---|---|
| `make ci` | the test command: lint, the bench, sign-off of sources, bench, mutants and coverage at both levels, both levels to GDS with their slack and router violations checked, the floorplan checks, early sign-off of both placed levels, the netlist simulations and the equivalence proofs with their fault cases; for ECO 1 the patched bench under sign-off, the ECO stage through detailed routing with its slack and router violations, both proofs and the flags' proof |
| `make bench` | builds the bench once and runs every run of `design.json` (`LANES=2` for the second build) |
| `make synth`, `make place`, `make gds` | synthesis, placement, and both levels to GDS |
| `make views` | the partition's LEF and one Liberty view a corner |
| `make cases` | regenerates the bench's expected values from the reference model |
| `make signoff` | rebuilds both levels and the ECO, runs the sign-off on the partition (with its IR also fed at the outer pair's tap), the block and the ECO block, records the figures in `runs/signoff.csv`, and runs the project's own checks on both blocks (skew, flat timing, utilization, TopMetal2, drop maps, scan shift and reset simulations on the final netlists, the ECO's proofs of equivalence and flags) |
| `make handoff` | the views for chip integration under `build/handoff`, and those of the ECO block under `build/handoff-eco1` (see `doc/integration.rst`) |
| `make release` | release runs of the sign-off at both levels and of the ECO block, compared with the record |
| `make eco` | ECO 1: patches a copy of the tree, synthesizes it, and applies the patch to the routed 1.0 block through GDS (`make eco-bench`, `make eco-formal` and `make eco-checks` test it) |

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
| `flow/` | one Tcl script per layout stage, per-level settings and the hand-off views |
| `scripts/` | utilization, floorplan check, flow check, GDS merge, skew, flat timing, drop maps, netlist simulations, pictures, hand-off helpers |
| `signoff/` | sign-off configurations (`upam_top_eco.toml` for ECO 1), locked limits, coverage exclusions and `pending` |
| `eco/` | ECO patches, one folder each, with their own proofs |
| `doc/` | `plan.rst` (specification), `interface.rst`, `integration.rst`, `design_review.rst` |
| `runs/` | the run table, a record of each run that decided something, `signoff.csv` and sign-off excerpts |
| `tools/` | the team tools' commands, synthesis script, hand-off rules and versions |

## RTL freeze

The RTL is frozen at commit `af509a1`. Later RTL changes need a reason from
a report, a review or a failing test. The outline that 62% gives is in
`doc/plan.rst` (Floorplan, RTL freeze).

## Closed and open

Closed at release 1.0 (commit `e710d92`): both levels at full size in the
62% outline, SIGNOFF PASS at both levels in one clean `make signoff` with
every project check passing, release runs of both levels, the power-virus
IR analysis with its three grid fixes (`runs/09_power_virus_ir.rst`), and
the hand-off views with their readback (`doc/integration.rst`).

Closed at release 1.1 (commit `a2b7647`): ECO 1, the saturation flags, on
the routed 1.0 block, signed off with its frozen table and goals in the same
clean `make signoff` as both 1.0 levels, its release run, both proofs of
equivalence, the bounded proof of the flags and the ECO block's hand-off
views.

## Open

- ECO 1 changes base layers at its cells' sites, since release 1.0 has no
  spare cells; after tape-out this change could not have been made metal
  only. The ECO's worst setup path (+0.087 ns, core reset into
  `read_data[19]`) runs through an existing read-multiplexer gate whose
  net the patch lengthened (156 fF).
- For release 1.1 the release runs of `upam_part` and `upam_top_eco` were
  run; the 1.0 block's was not repeated, since it passed at `e710d92` and
  its sign-off passed again in the 1.1 run. A first ECO release run,
  started without the partition's beside it, failed for that alone
  (`runs/11_eco_saturation_flags.rst`).
- The partitions' scan ports take their port buffers from the channels,
  since the 9.24 um south strip keeps no rows over the partitions; the
  detour costs about 22 mm of wire on 32 test nets (`doc/design_review.rst`,
  row 21), and it now sets the block's worst setup path at sign-off
  (`scan_in[0]` into partition 0, +0.184 ns in `func` at slow).
- The partition's drop is 0.73% against its 1.0% share after its TopMetal1
  straps were widened; its warmest cells are still the inner column beside
  bank 3, where more Metal5 would take tracks from the bank buses.
- Sign-off's equivalence check passes, but by its own note 592 of 12,646
  compare points at the partition (the apodization products) and 515 of
  26,589 at the block (the delay generator's remainders) rest on 20,000
  random cycles, not a proof. `make equivalence` proves both final
  netlists against the RTL with the scan enable held at 0.
- Surviving mutants without a port-visible effect are listed in
  `tb/README.rst` with the reason for each.
