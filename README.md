# Unity-PAM

Unity-PAM is a 32-channel passive cavitation mapping engine for IHP SG13G2.
After each therapy burst it captures a 512-sample window of every element,
beamforms every pixel of a grid of up to 512 pixels with delays computed
from the element coordinates, filters each beam with harmonic,
ultraharmonic and broadband combs, and adds the three energies into three
maps that accumulate over bursts. The block holds four hardened partitions
(`upam_part`, 8 channels and 4 RF banks each) and the top logic
(`upam_top`: delay generator, reducer, combs, squarers, integrators, 3 map
banks, register port, readout and BIST sequencer), 19 SRAMs in all.
Release 3.1 is release 3.0, the 160 MHz speed grade (6.25 ns at the slow
corner), with clock gates that bring it back inside release 2.1's power
during a map, in the same outline and with every pin at its release 3.0
place. Releases 1.0 to 2.1 ran at 150 MHz.

![Routed block](doc/images/upam_top_routed.png)

The routed partition is in `doc/images/upam_part_routed.png`, the spare
clusters of both levels in `doc/images/upam_*_spares.png`, the global-route
congestion maps in `doc/images/congestion_*.png`, and the static IR drop
maps in `doc/images/ir_upam_*.png`.

## Releases

| release | commit | what it is | rebuild |
|---|---|---|---|
| 3.1 | `b0a095b` | release 3.0 with 21 clock gates in each partition, 37 in the top logic and a closed gate on each spare cluster; 81.09 mW a partition and 393.59 mW over the block during the virus map, inside release 2.1's 81.37 and 397.77 mW; the clock arrivals are not yet release 3.0's (`runs/16_release_3_1.rst`) | `make signoff`, `make release`, `make handoff` at that commit |
| 3.0 | `02e62fc` | 160 MHz speed grade of release 2.1: `map_done` in the RTL, the map update's sum in a cycle of its own, the output shift registered beside the shifters, the partition's placement across its banks, repair on wires scaled as sign-off extracts them (`runs/14_release_3_0.rst`) | `make signoff`, `make release`, `make handoff` at that commit |
| 2.1 | `f079080` | release 2.0 with `STATUS` bit 15 `map_done`, made as a metal-only ECO on the routed 2.0 block from spare cells, and `scan_en` and the capture cycle timed in `shift` at both levels (`runs/13_release_2_1.rst`) | `git checkout f079080`, then `make signoff` (both 2.0 levels and the ECO block), `make release`, `make handoff` (the ECO block's views in `build/handoff-eco2`) |
| 2.0 | `709f804` | the base revision with spare cells: release 1.1's function in the RTL, the partitions' scan ports wired short (`runs/12_release_2_0.rst`) | `make signoff`, `make release`, `make handoff` at `709f804` |
| 1.1 | `a2b7647` | release 1.0 with three sticky saturation flags in `STATUS`, made as a functional ECO on the routed 1.0 block (`runs/11_eco_saturation_flags.rst`) | `git checkout a2b7647`, then `make signoff`, `make release`, `make handoff` (its views in `build/handoff-eco1`) |
| 1.0 | `e710d92` | both levels at full size in the 62% outline (`runs/10_release.rst`) | `git checkout e710d92`, then `make signoff`, `make release`, `make handoff` |

**Release 3.1 is commit `b0a095b`**. In a clean clone of it beside the
locked limits (`signoff lock`: LOCK PASS), one `make signoff` rebuilt both
levels from the RTL and gave SIGNOFF PASS for `upam_part` (29 checks) and
`upam_top` (30 checks) at 6.25 ns, with both power goals met.
Two of the project's own checks fail: the clock check against release
3.0's arrivals at both levels, and flat timing's constraint check in
`shift` (Open, below). The release is therefore not signed off in full,
and `signoff/pending` lists both. The other project checks pass: skew,
utilization, TopMetal2, drop maps, spare clusters, scan nets, both levels'
gate proofs and port comparisons, the scan shift through all 4 and 24
chains and the reset check on the final netlists, and equivalence of both
final netlists with the fault case refused (5,869 s with the release runs
beside it). `make release` in the same
clone passed at both levels (30 and 31 checks, every recorded figure
compared). `make handoff` there first
stopped on the tap file, which still read the block's configuration after
its power sources moved to `upam_top.common.toml`; with that fix (commit
`0ba87df`, `tools/handoff.mk` alone) it built and read back the views
(READBACK PASS, 10 steps).
`.ci/run` with an empty `HOME` passed in clean clones of `d155cc2`
(1,186 s), the release with its CI targets, and of `b694f0b` (1,825 s,
beside other runs). Commit `b694f0b`
after the release changes only the partition's tree stage, which brings
the clock arrivals close to release 3.0's; it is not yet signed off.

Release 3.0 (`02e62fc`) was signed off in full in one clean `make signoff`
(`runs/14_release_3_0.rst`).

## Targets and results

Release 3.1's figures come from the clean `make signoff` of commit
`b0a095b` described above, with the project's own checks of the same run
(flat timing, skew, utilization, the clock check), from `make
power-measures` and `make workload-power` on its layouts, and from the
clock-latency script on them (`runs/16_release_3_1.rst`). Release 3.0's
come from the clean `make signoff` of `02e62fc` (`runs/14_release_3_0.rst`)
and its power on the locked measure from `runs/15_power_baseline.rst`.
Release 2.1's bounds come from the same measure on `f079080`.

| target | specification | release 3.0 (160 MHz) | release 3.1 (160 MHz) | status |
|---|---|---|---|---|
| clock | `clk` at slow, 1.08 V, 125 C in `func` and `bist`, every corner | 6.25 ns; partition setup +0.145 ns, hold +0.090 ns; block +0.136 ns, +0.0749 ns | 6.25 ns; partition +0.156 ns, +0.0827 ns; block +0.099 ns, +0.0891 ns | met; partition hold 7 ps under release 3.0's and block setup 1 ps under +0.10 ns (Open) |
| power during the virus map, inner copy, typical | partition at most 81.37 mW, block at most 397.77 mW (release 2.1's); project targets 81.27 and 397.07 mW | partition 87.09 mW, block 424.67 mW | partition 81.09 mW, block 393.59 mW (own cells 69.25 mW); outer copy 79.19 mW | met, with the reserve |
| power, whole virus run | recorded | partition 71.99 mW (inner), 71.42 (outer); block 355.58 mW | partition 65.92 mW (inner), 64.37 (outer); block 323.72 mW | recorded |
| power, workload, averaged over a burst period at 800 Hz | recorded (the chip's thermal budget) | partition 61.78 mW, block 304.01 mW | partition 54.91 mW, block 266.39 mW; during the map 73.95 and 358.08 mW, idle 18.46 and 91.02 mW (project's script) | recorded |
| static IR drop, map window's power | 1.0% partition, 0.7% block; 24 mV at 1.15x with both levels | partition 0.95% VDD, 0.89% VSS; block 0.56%; 20.9 mV | partition 0.84% VDD, 0.82% VSS (10.08 mV; 0.78% and 0.77% at the outer pair's tap); block 0.51% and 0.50% (6.08 mV); 18.6 mV VDD, 18.2 mV VSS at 1.15x | met |
| clock insertion | within 0.05 ns of release 3.0's at slow and fast: partition mean, every port register and macro pin, the block's budget reference | partition mean 2.115 ns; budget reference 2.829 / 1.199 ns | partition flops' mean 0.060 ns late at slow; budget reference 3.070 / 1.314 ns; 260 and 65 of the partition's 510 rows and 176 and 92 of the block's 176 beyond 0.05 ns (`make clock-check`) | missed (Open) |
| pins | every pin at its release 3.0 place | - | `make pin-check` passes at both levels | met |
| bank reads | each of the 19 banks' read slack at slow and fast | +0.145 ns or more at slow | +0.267 ns or more at slow, +3.92 ns or more at fast; input hold +0.083 ns or more | met |
| flat timing | the hierarchy as one, every mode | every mode passes; func slow +0.136 ns, fast hold +0.075 ns | func slow +0.099 ns, fast hold +0.083 ns; `shift` fails its constraint check on 400 unconstrained end points (Open) | open |
| pixel period | 256 cycles at 4 lanes | 256 | 256 (`FIGURE pixel_cycles`, workload run at 6.25 ns) | met |
| outline | 3.5:1, die at most 6,260,000 um2 | 4,679.04 x 1,336.8 um, 6,254,941 um2 | unchanged | met |
| utilization | 62%; the floorplan check fails a region above 70% | partition 64.67%, top region 69.72% | partition 65.04%, top region 69.94% | met |
| cells | about 136,000 | partition 23,419 (x4), top 37,486 at synthesis | partition 23,227 (x4), top 37,224 at synthesis | met |
| clock skew | 0.6 ns in a partition, 0.8 ns over the block | partition 0.367 / 0.155 ns, block 0.428 / 0.178 ns | partition 0.465 / 0.184 ns, block 0.527 / 0.194 ns (slow / fast) | met |
| global-route overflow | no worse than release 3.0's | partition 1,744 tracks, block 414 | partition 962 tracks, block 98; 0 router violations | met |
| bench | the locked bench passes | 12 of 12 at 4 and 2 lanes | 12 of 12 at 4 lanes (sign-off) and at 2 lanes (`make bench LANES=2`); every port of the four partitions and of the block equal to release 3.0's RTL in all 12 runs (`make part-gates`, `make top-gates`) | met |
| coverage, mutants | 90% of lines and branches; 85% and 70% caught | partition 100% / 100%, 90% and 85%; block 100% / 100%, 96.7% and 90% | partition 100% / 100%, 93.3% and 85%; block 100% / 100%, 93.3% and 95% | met |
| equivalence | last netlist equal to the RTL | EQUIVALENT at both levels | both final netlists EQUIVALENT to the RTL by `make equivalence`, the fault case refused; sign-off's equivalence passes at both levels | met |
| sign-off | SIGNOFF PASS at every level | PASS at both levels | `upam_part` SIGNOFF PASS (29 checks); `upam_top` SIGNOFF PASS (30 checks) | met |

## Using the repository

The project needs the installed `signoff` command (the sign-off), IHP
SG13G2 under `$PDK_ROOT`, OpenROAD, OpenSTA, Verilator, Yosys, KLayout and
the team tools listed in `tools/README.rst`, which also says which tool runs
each step.

| command | what it does |
|---|---|
| `make ci` | the test command: lint, the bench at 4 lanes, the bounded proofs, the bad inputs of the partition's port comparison and of the clock check, sign-off of sources, bench, mutants and coverage at both levels, both levels to GDS with their slack and router violations checked, the floorplan checks with the spare clusters and their bad case, early sign-off of both placed levels, the netlist simulations, the equivalence proofs with their fault cases, and the scan nets' wire |
| `make bench` | builds the bench once and runs every run of `design.json` at its `clk` period (`LANES=2` for the second build) |
| `make synth`, `make place`, `make gds` | synthesis, placement, and both levels to GDS |
| `make views` | the partition's LEF and one Liberty view a corner |
| `make cases` | regenerates the bench's expected values from the reference model |
| `make formal` | the bounded proofs of the saturation flags and of `map_done` on the register file, each with the copy where the clear wins, which must fail |
| `make signoff` | rebuilds both levels, runs the sign-off on the partition (with the outer copy's IR fed at the outer pair's tap) and the block, records the figures in `runs/signoff.csv`, and runs the project's own checks (skew, the clock check, flat timing with the bank table and the classes of end points under +0.416 ns, utilization, TopMetal2, drop maps, spare clusters, scan nets, pictures and congestion maps, both levels' gate proofs and port comparisons, scan shift and reset simulations on the final netlists, equivalence, the register-file proofs) |
| `make handoff` | the views for chip integration under `build/handoff` (see `doc/integration.rst`) |
| `make pin-check` | every pin of both routed levels against its pin file (`flow/pins`), and the bad cases it must refuse |
| `make map-window` | the edges of the core's busy flags in the virus and workload runs, which set the power windows |
| `make -j 4 power-measures` | sign-off power and IR of both levels on `u_part1` (the measure of record) and `u_part0`, over the virus run's map window and the whole run, and the drop maps of the inner copy's map window (`build/power-measures/measures.tsv`) |
| `make -j 4 power-groups` | the phases' power and the register-group tables of both levels (`runs/15_power_*.tsv`) |
| `make clock-check` | every port register, macro pin, flops' mean and budget reference of both routed levels against release 3.0's arrivals at slow and fast, within 0.05 ns, after refusing its bad tables |
| `make part-gates`, `make top-gates` | each level's gate proofs against release 3.0's units with their refused copies, and its ports compared with release 3.0's RTL in all 12 bench runs |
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
| `scripts/` | utilization, floorplan and spare checks, flow check, scan nets, GDS merge and compare, skew, flat timing and its end-point classes, drop and congestion maps, the wire scaling for repair, netlist simulations, pictures, hand-off helpers, and the scripts of a functional ECO (`eco_cones.py`, with `flow/eco_functional.tcl`) and of a metal-only ECO (`eco_hold_nets.py`, `def_splice.py`, with `flow/eco_metal*.tcl`), kept for the next one |
| `signoff/` | sign-off configurations, locked limits, coverage exclusions and `pending` |
| `formal/` | bounded proofs of register rules that the bench cannot reach from the ports, and the proofs and port comparisons of release 3.1's clock gates against release 3.0 |
| `doc/` | `plan.rst` (specification), `interface.rst`, `integration.rst`, `design_review.rst` |
| `runs/` | the run table, a record of each run that decided something, `signoff.csv` and sign-off excerpts |
| `tools/` | the team tools' commands, synthesis script, hand-off rules and versions |

## RTL freeze

The RTL was frozen at commit `af509a1`. Later RTL changes need a reason from
a report, a review or a failing test. Release 2.0 took release 1.1's
saturation flags into the RTL, and release 3.0 took release 2.1's
`map_done` (commit `524daaa`), together with two changes that the timing
reports at 6.25 ns asked for: the map update's sum in a cycle of its own
(`2308b2d`) and the output shift registered beside the shifters (`07c2811`).
`tb/` equals the locked bench. The outline that 62% gives is in
`doc/plan.rst` (Floorplan, RTL freeze).

## Closed and open

Closed at release 1.0 (commit `e710d92`): both levels at full size in the
62% outline, signed off, with the power-virus IR analysis and its grid
fixes (`runs/09_power_virus_ir.rst`) and the hand-off views. Closed at
release 1.1 (`a2b7647`): ECO 1, the saturation flags. Closed at release
2.0 (`709f804`): the flags in the RTL, spare clusters in both levels, short
scan nets. Closed at release 2.1 (`f079080`): ECO 2, `map_done`, as a
metal-only change, and `scan_en` and the capture cycle timed in `shift`.

Closed at release 3.0 (commit `02e62fc`): the 160 MHz speed grade.
Release 2.1's layouts were re-timed at 6.25 ns and every end point under
+0.416 ns classed; the map update got a cycle of its own, the output shift
a register beside the shifters, the partition a placement that respects its
banks (cells moved to the strip their nets reach, the inner column kept
free), and repair reads the wires as sign-off extracts them. Both levels
are signed off at 6.25 ns in one clean `make signoff` with every project
check passing, with the virus IR at the new power inside both shares and
24 mV, the review of the speed grade recorded in `doc/design_review.rst`
(rows 56 to 65), and the integration notes for the new grade.

Closed in release 3.1's first step: the power of releases 2.1 and 3.0 on
the inner copy over the map window and the whole run, with the drop at the
window's power (`runs/15_power_baseline.rst`), the register-group tables
(`runs/15_power_*.tsv`), the plan's power recovery with its review (rows 66
to 85 of `doc/design_review.rst`), and every pin held at its release 3.0
place.

Closed at release 3.1 (commit `b0a095b`): the block inside release 2.1's
power during a map with the reserve, 81.09 mW a partition and 393.59 mW
over the block against bounds of 81.37 and 397.77 mW, both levels at
SIGNOFF PASS with the bounds as locked goals. Clock gates on the capture,
BIST, sum-path, command and status registers of each partition, the
reducer, command stream, delay generator and configuration registers of
the top, and a closed gate on each spare cluster, with a proof of each
gated group against release 3.0's register and its early and late copies
refused, every port compared with release 3.0's RTL in all 12 bench runs,
the locked bench at 4 and 2 lanes, and the review of the changes (rows 86
to 90 of `doc/design_review.rst`).

## Open

- The clock arrivals of release 3.1 are not release 3.0's. The port
  registers behind new gates clock up to 0.165 ns late in a partition, and
  the block's tree is late as a whole: its budget reference is 3.070 ns at
  slow and 1.314 ns at fast against 2.829 and 1.199 ns, so the chip must
  clock its AFE and interconnect registers 0.24 ns (slow) later for release
  3.1, or give that time up (`doc/integration.rst`, Release 3.1).
  `signoff/pending` lists the clock check. Commit `b694f0b`, after the
  release, holds the partition's gates of port registers at their flops,
  lets a late pin take its clock a level higher and realigns on extracted
  wires; on its layouts the clock check has 14 and 3 partition rows
  beyond 0.05 ns (each by 0.017 ns or less) and 75 and 10 block rows, the
  budget reference is 2.887 and 1.241 ns, and a partition draws 81.25 mW.
  CI passes on it. It is not yet signed off, and the block's tree still needs the
  same work.
- Flat timing in `shift` fails its constraint check: the outer partitions'
  relay stages (400 end points) are unconstrained because the timer
  blocks their clock gate, whose enable is tied low there (`relay_in_valid`
  is 0 at the block's edge and the reset is held in `shift`) while its
  test enable `scan_en` is free. Each level's own sign-off times them in
  `shift`. `signoff/pending` lists it.
- The partition's hold at the fast corner is +0.0827 ns, 7 ps under release
  3.0's +0.090 ns, on a bank address pin (`pin_addr[1]` into strip A's bank
  0); the block's setup at slow is +0.099 ns, 1 ps under the +0.10 ns that
  release 3.1 keeps, on the map update (`shift_amount[2]` to `rmw_add[93]`).
  Both pass sign-off.
- The global route still overflows, by 962 tracks in the partition and 98
  at the block (release 3.0: 1,744 and 414), in the partition's inner
  column and input band (`doc/plan.rst`, Speed grade, Routing). Detailed
  routing is clean at both levels.
- 146 of the block's 652 signal pins and 6 of the partition's moved along
  the south edge against release 2.1 (pin placement by load); every pin
  keeps its edge, and `doc/integration.rst` lists them.
- `ID` names no release, so firmware cannot tell release 3.1 from 3.0, 2.1
  or 2.0 by a register (`doc/design_review.rst` row 55).
- The block's spare clusters cover the top region and its channels; 492
  placed cells in the north strip and outer channels (port buffers, hold
  delays) lie up to 1.8 mm from a cluster.
- Sign-off's equivalence check passes, but by its own note 576 of 12,646
  compare points at the partition (the apodization products) rest on
  20,000 random cycles, not a proof. `make equivalence` proves both final netlists
  against the RTL with the scan enable held at 0.
- Surviving mutants without a port-visible effect are listed in
  `tb/README.rst` with the reason for each. The release's draws left two
  in changed units that the locked bench cannot reach (`bist_inject`
  loading outside its request, the packer's state never reset); the
  partition's proofs have a copy with each and refuse both.
