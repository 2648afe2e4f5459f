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

The routed partition is in `doc/images/upam_part_routed.png`, the spare
clusters of both levels in `doc/images/upam_*_spares.png`, and the static
IR drop maps of both levels in `doc/images/ir_upam_part_*.png` and
`doc/images/ir_upam_top_*.png`.

## Releases

| release | commit | what it is | rebuild |
|---|---|---|---|
| 2.0 | `709f804` | the base revision for the next tape-out: release 1.1's function in the RTL, spare cells in both levels, the partitions' scan ports wired short (`runs/12_release_2_0.rst`) | `make signoff`, `make release`, `make handoff` at `709f804` |
| 1.1 | `a2b7647` | release 1.0 with three sticky saturation flags in `STATUS`, made as a functional ECO on the routed 1.0 block (`runs/11_eco_saturation_flags.rst`) | `git checkout a2b7647`, then `make signoff` (both 1.0 levels and the ECO), `make release`, `make handoff` (its views in `build/handoff-eco1`) |
| 1.0 | `e710d92` | both levels at full size in the 62% outline (`runs/10_release.rst`) | `git checkout e710d92`, then `make signoff`, `make release`, `make handoff` |

**Release 2.0 is commit `709f804`**. In a clean clone of it, one `make
signoff` built both levels from the RTL and gave SIGNOFF PASS for
`upam_part` (28 checks) and `upam_top` (30 checks) with every project check
passing (exit status 0), `make release` passed the release runs of both
levels (29 and 31 checks, every recorded figure compared), and `make
handoff` built and read back the 2.0 views. `make ci` in
a clean clone of `a2b7647` still passes (986 s), so that commit rebuilds
release 1.1.

## Targets and results

Release 2.0's figures come from the `make signoff` in a clean clone of
commit `709f804`, release 1.0's from the one of commit `e710d92`
(`runs/10_release.rst`, `runs/12_release_2_0.rst`; `runs/runs.rst` for
every run). The commits after `709f804` change only records and documents.

| target | specification | release 1.0 | release 2.0 | status |
|---|---|---|---|---|
| clock | 150 MHz at slow, 1.08 V, 125 C, every mode and corner | sign-off: partition setup +0.411 ns, hold +0.082 ns; block +0.184 ns, +0.081 ns | partition +0.614 ns, +0.084 ns; block +0.188 ns, +0.0805 ns (0.2 ps under 1.0, `u_comb.harmonic[0]` to `u_energy.energy_harmonic[63]`) | met |
| flat timing | the hierarchy as one | every mode passes; func slow setup +0.175 ns, fast hold +0.081 ns | every mode passes; func slow setup +0.188 ns, fast hold +0.080 ns; no scan port among the ten worst setup paths | met |
| pixel period | 256 cycles at 4 lanes | 256 | 256 (`FIGURE pixel_cycles`, workload run) | met |
| outline | 3.5:1, die at most 6,260,000 um2 | 4,679.04 x 1,336.8 um, 6,254,941 um2 | unchanged | met |
| utilization | 62%; the floorplan check fails a region above 70% | routed: block 62.84%, partition 63.74%, top region 68.99% | block 63.13%, partition 63.87%, top region 69.68%, spares included | met |
| channels | at most 40 um | 20.16 um | 20.16 um | met |
| cells | about 136,000 | partition 23,312 (x4), top 37,097 at synthesis | partition 23,312 (x4), top 37,065 at synthesis; spares counted apart | met |
| spare cells | 1 to 2% of each level's cells, every logic cell within about 150 um of a complete cluster | none | partition 27 clusters, 567 cells (2.0% of 28,392); block 41 clusters, 861 cells (1.9% of 45,699); farthest logic cell 144.0 um and 146.1 um | met |
| scan nets of the partitions' chains | at most 3 mm in all, each port buffered | 22.1 mm | 2.6 mm (`make scan-nets`) | met |
| scan chains | at most about 1,500 flops | partition 939, top at most 1,166 | partition 939, top at most 1,167; every chain shifts on the final netlists | met |
| clock skew | 0.6 ns in a partition, 0.8 ns over the block | partition 0.406 ns (slow), 0.171 ns (fast); block 0.496 ns, 0.178 ns | partition 0.373 ns, 0.154 ns; block 0.426 ns, 0.239 ns | met |
| static IR drop, virus power | 1.0% partition, 0.7% block | partition 0.73% VDD, 0.67% VSS; block 0.45%, 0.45% | partition 0.75% VDD, 0.70% VSS (0.71% at the outer pair's tap); block 0.46%, 0.46% (5.53, 5.55 mV) | met |
| static IR drop at 1.15x virus power | 24 mV per rail, both levels added | VDD 16.2 mV, VSS 15.5 mV | VDD 16.7 mV, VSS 16.0 mV | met |
| power, virus run | estimate 0.35 to 0.42 W | partition 66.5 mW, block 328.6 mW (typical) | partition 66.9 mW, block 332.2 mW | recorded |
| bench | every run passes | 10 of 10 runs, 4 and 2 lanes | 11 of 11 runs, 4 and 2 lanes (with `saturation`); 22 of 22 on the netlists | met |
| coverage | 90% of lines and branches | 100% at both levels, 3 points excluded with reasons | the same | met |
| mutants | 85% and 70% caught | both levels pass | both levels pass | met |
| equivalence | last netlist equal to the RTL | both final netlists EQUIVALENT by `make equivalence` | both final netlists, spares included, EQUIVALENT; the fault case refused | met |
| sign-off | SIGNOFF PASS at every level | PASS at both levels, and as release runs | PASS at both levels, and as release runs | met |

Where a release 2.0 figure is below 1.0's, `runs/12_release_2_0.rst` names
the path or the region and its cause.

## Using the repository

The project needs the installed `signoff` command (the sign-off), IHP
SG13G2 under `$PDK_ROOT`, OpenROAD, OpenSTA, Verilator, Yosys, KLayout and
the team tools listed in `tools/README.rst`, which also says which tool runs
each step.

| command | what it does |
|---|---|
| `make ci` | the test command: lint, the bench, the flags' bounded proof, sign-off of sources, bench, mutants and coverage at both levels, both levels to GDS with their slack and router violations checked, the floorplan checks with the spare clusters and their bad case, early sign-off of both placed levels, the netlist simulations, the equivalence proofs with their fault cases, and the scan nets' wire |
| `make bench` | builds the bench once and runs every run of `design.json` (`LANES=2` for the second build) |
| `make synth`, `make place`, `make gds` | synthesis, placement, and both levels to GDS |
| `make views` | the partition's LEF and one Liberty view a corner |
| `make cases` | regenerates the bench's expected values from the reference model |
| `make formal` | the bounded proof of the saturation flags on the register file, and the copy where the clear wins, which must fail |
| `make signoff` | rebuilds both levels, runs the sign-off on the partition (with its IR also fed at the outer pair's tap) and the block, records the figures in `runs/signoff.csv`, and runs the project's own checks on both (skew, flat timing, utilization, TopMetal2, drop maps, spare clusters, scan nets, pictures, scan shift and reset simulations on the final netlists, equivalence, the flags' proof) |
| `make handoff` | the views for chip integration under `build/handoff` (see `doc/integration.rst`) |
| `make release` | release runs of the sign-off at both levels, compared with the record |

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
| `scripts/` | utilization, floorplan and spare checks, flow check, scan nets, GDS merge, skew, flat timing, drop maps, netlist simulations, pictures, hand-off helpers, and the scripts of a functional ECO (`eco_cones.py`, with `flow/eco_functional.tcl`), kept for the next one |
| `signoff/` | sign-off configurations, locked limits, coverage exclusions and `pending` |
| `formal/` | bounded proofs of register rules that the bench cannot reach from the ports |
| `doc/` | `plan.rst` (specification), `interface.rst`, `integration.rst`, `design_review.rst` |
| `runs/` | the run table, a record of each run that decided something, `signoff.csv` and sign-off excerpts |
| `tools/` | the team tools' commands, synthesis script, hand-off rules and versions |

## RTL freeze

The RTL was frozen at commit `af509a1`. Later RTL changes need a reason from
a report, a review or a failing test. The one change since is release 1.1's
saturation flags, made first as ECO 1 and taken into the RTL for release
2.0: `rtl/`, `tb/`, `model/` and `design.json` equal the tree that ECO 1's
patch gave at commit `a2b7647` (`diff -r` empty). The outline that 62%
gives is in `doc/plan.rst` (Floorplan, RTL freeze).

## Closed and open

Closed at release 1.0 (commit `e710d92`): both levels at full size in the
62% outline, SIGNOFF PASS at both levels in one clean `make signoff` with
every project check passing, release runs of both levels, the power-virus
IR analysis with its three grid fixes (`runs/09_power_virus_ir.rst`), and
the hand-off views with their readback (`doc/integration.rst`).

Closed at release 1.1 (commit `a2b7647`): ECO 1, the saturation flags, on
the routed 1.0 block, signed off with its frozen table and goals, its
release run, both proofs of equivalence, the bounded proof of the flags and
the ECO block's hand-off views.

Closed at release 2.0 (commit `709f804`): the flags in the RTL, spare
clusters in both levels (designed in `doc/plan.rst` and reviewed,
`doc/design_review.rst` rows 25 to 39), the partitions' scan nets within
3 mm and off the ten worst setup paths, SIGNOFF PASS at both levels in one
clean `make signoff` with every project check passing, release runs of both
levels and the 2.0 hand-off views.

## Open

- Block hold at sign-off is +0.0805 ns, 0.2 ps under release 1.0's
  +0.0807 ns, and the drops rose slightly (partition 0.75% against 0.73%,
  at the spare cluster and clock buffer beside bank 3; block 0.46% against
  0.45%); `runs/12_release_2_0.rst` names the paths and places.
- The block's spare clusters cover the top region and its two channels.
  The `afe_` port buffers and hold delays in the north strip over the
  partitions and the buffers of the outer channels (910 cells) lie up to
  1.8 mm from a cluster, since covering them would lift the top's spares
  from 1.9% to 2.8% of its cells.
- The top region is at 69.68%, 0.32 points under the floorplan check's
  70%, with the spares in it.
- No change has used a spare cell yet. The way a spare flop takes its
  reset and scan connection in a metal-only change (`doc/plan.rst`, Spare
  cells) is designed but not exercised.
- Sign-off's equivalence check passes, but by its own note 592 of 12,646
  compare points at the partition (the apodization products) and 505 of
  26,616 at the block (the delay generator's remainders) rest on 20,000
  random cycles, not a proof. `make equivalence` proves both final netlists
  against the RTL with the scan enable held at 0.
- Surviving mutants without a port-visible effect are listed in
  `tb/README.rst` with the reason for each.
