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
Release 3.4 is release 3.0, the 160 MHz speed grade (6.25 ns at the slow
corner), with release 3.1's clock gates, which bring it back inside release
2.1's power during a map, in the same outline and with every pin at its
release 3.0 place, with both clock trees rebuilt toward release 3.0's
arrivals (release 3.2), with the register port reset synchronized in the
core clock domain (release 3.3), and with the block's clock slews repaired
on the routed database. Releases 1.0 to 2.1 ran at 150 MHz.

![Routed block](doc/images/upam_top_routed.png)

The routed partition is in `doc/images/upam_part_routed.png`, the spare
clusters of both levels in `doc/images/upam_*_spares.png`, the global-route
congestion maps in `doc/images/congestion_*.png`, and the static IR drop
maps in `doc/images/ir_upam_*.png`.

## Releases

| release | commit | what it is | rebuild |
|---|---|---|---|
| 3.4 | `6723429` | release 3.3 with a last layout stage that sizes up, on sign-off's wires of the routed block, the drivers of clock nets over 0.20 ns at slow (three buffers), so that every clock pin is within sign-off's 150 ps at typical and the block's clock spread at slow falls from 1.182 to 0.535 ns; 81.16 mW a partition and 394.48 mW over the block during the virus map; the top region is at 70.32% (`runs/19_clock_slew_stage.rst`) | `make signoff`, `make release`, `make handoff` at that commit |
| 3.3 | `1b995d2` | release 3.2 with the register port reset synchronized on both edges in `clk` and its pending access cleared synchronously, so that a reset in mid-access never leaves a register partly written or an access performed twice, shown by a timing simulation of the final netlists with the layout's delays; 81.16 mW a partition and 394.47 mW over the block during the virus map; the block's sign-off fails on one clock leaf's slew at typical, and the top region is at 70.32% (`runs/18_register_port_reset.rst`) | `make signoff`, `make release`, `make handoff` at that commit |
| 3.2 | `4dc3b2c` | release 3.1 with both clock trees rebuilt toward release 3.0's arrivals on sign-off's timing files, flat timing constrained in every mode and the block's gate proofs by induction; 81.16 mW a partition and 394.92 mW over the block during the virus map; single port registers and macro pins of both levels are not yet within 0.05 ns of release 3.0's, and the top region is at 70.17% (`runs/17_release_3_2.rst`) | `make signoff`, `make release`, `make handoff` at that commit |
| 3.1 | `b0a095b` | release 3.0 with 21 clock gates in each partition, 37 in the top logic and a closed gate on each spare cluster; 81.09 mW a partition and 393.59 mW over the block during the virus map, inside release 2.1's 81.37 and 397.77 mW; the clock arrivals are not yet release 3.0's (`runs/16_release_3_1.rst`) | `make signoff`, `make release`, `make handoff` at that commit |
| 3.0 | `02e62fc` | 160 MHz speed grade of release 2.1: `map_done` in the RTL, the map update's sum in a cycle of its own, the output shift registered beside the shifters, the partition's placement across its banks, repair on wires scaled as sign-off extracts them (`runs/14_release_3_0.rst`) | `make signoff`, `make release`, `make handoff` at that commit |
| 2.1 | `f079080` | release 2.0 with `STATUS` bit 15 `map_done`, made as a metal-only ECO on the routed 2.0 block from spare cells, and `scan_en` and the capture cycle timed in `shift` at both levels (`runs/13_release_2_1.rst`) | `git checkout f079080`, then `make signoff` (both 2.0 levels and the ECO block), `make release`, `make handoff` (the ECO block's views in `build/handoff-eco2`) |
| 2.0 | `709f804` | the base revision with spare cells: release 1.1's function in the RTL, the partitions' scan ports wired short (`runs/12_release_2_0.rst`) | `make signoff`, `make release`, `make handoff` at `709f804` |
| 1.1 | `a2b7647` | release 1.0 with three sticky saturation flags in `STATUS`, made as a functional ECO on the routed 1.0 block (`runs/11_eco_saturation_flags.rst`) | `git checkout a2b7647`, then `make signoff`, `make release`, `make handoff` (its views in `build/handoff-eco1`) |
| 1.0 | `e710d92` | both levels at full size in the 62% outline (`runs/10_release.rst`) | `git checkout e710d92`, then `make signoff`, `make release`, `make handoff` |

**Release 3.4 is commit `6723429`**, and both levels pass sign-off. In a
clean clone of `d036c67` beside the locked limits (`signoff lock`: LOCK
PASS), both levels were rebuilt from the RTL, and the steps of `make
signoff` ran one by one, the project checks beside the block's sign-off,
rather than as one `make signoff`. The partition's DEF is release 3.3's,
byte for byte, and `upam_part` gave SIGNOFF PASS (29 checks). The block's
first run failed one item only, because `signoff/pending` still listed the
clock leaf that now passes. With that row removed (`6723429`, which
changes no input of any layout stage) `upam_top` gave SIGNOFF PASS (30
checks) on the same layouts, both power goals among them (394.48 mW), and
its worst clock pin is at 97.18 ps at typical against 150 ps. Of the
project's own checks on those layouts, the top region's utilization
(70.32% against 70%) and the clock check against release 3.0's arrivals
fail, both in `signoff/pending` (Open, below), so the release is not
signed off in full. Skew (0.535 ns over the block at slow, 0.284 ns at
fast), flat timing in every mode at slow and fast (func slow +0.074 ns,
fast hold +0.102 ns), the register port reset's timing simulation (0 of
938 offsets fail at slow and at fast, its faulty copy refused),
equivalence of both final netlists (the fault case refused), the scan
shift through all 4 and 24 chains, the reset check, TopMetal2, pins, drop
maps, spare clusters, scan nets, both levels' gate proofs and port
comparisons, and the register-file and reset proofs pass. `make release`'s
two runs in the same clone passed at both levels (30 and 31 checks, every
recorded figure compared), and `make handoff` built and read back the
views (READBACK PASS, 10 steps). `.ci/run` with an empty `HOME` passed in
clean clones of `f837605`, the flow and tests of release 3.4 (3,245 s,
beside the sign-off run), and of `b341e42`, with its records and documents
(3,129 s); the later commits change only records and documents.

Release 3.3 (`1b995d2`) was not signed off: its block failed sign-off's
`clocks` check on one leaf (155.86 ps at typical against 150 ps), and its
clock spread at slow was 1.182 ns (`runs/18_register_port_reset.rst`).

Release 3.2 (`4dc3b2c`) passed sign-off at both levels and carries the
register port reset's fault (design review row 97). In a clean clone of it
beside the locked limits (`signoff lock`: LOCK PASS), one `make signoff`
rebuilt both levels from the RTL and gave SIGNOFF PASS for `upam_part` (29
checks) and `upam_top` (30 checks) at 6.25 ns, with both power goals met.
Two of the project's own checks fail: the clock check against release
3.0's arrivals at both levels and the top region's utilization (70.17%
against 70%), both in `signoff/pending` (Open, below), so the release is
not signed off in full. The other project checks pass: skew, flat timing
in every mode at slow and fast, TopMetal2, pins, drop maps, spare
clusters, scan nets, both levels' gate proofs and port comparisons, the
scan shift through all 4 and 24 chains and the reset check on the final
netlists, and equivalence of both final netlists with the fault case
refused (`make signoff` took 98 min and stopped with those two misses).
`make release` in the same clone passed at both levels (30 and 31 checks,
every recorded figure compared), and `make handoff` built and read back
the views (READBACK PASS, 10 steps). `.ci/run` with an empty `HOME` passed
in a clean clone of `4dc3b2c`, the release's flow (1,571 s, beside the
release run).

Release 3.1 (`b0a095b`) passed sign-off at both levels in one clean `make
signoff` with two project checks open (`runs/16_release_3_1.rst`), and
release 3.0 (`02e62fc`) was signed off in full (`runs/14_release_3_0.rst`).

## Targets and results

Release 3.4's figures come from the sign-off and project checks of the
layouts rebuilt at `d036c67` described above, and from `make
power-measures` and `make workload-power` on them
(`runs/19_clock_slew_stage.rst`).
Release 3.2's figures come from the clean `make signoff` of commit
`4dc3b2c` described above, with the project's own checks of the same run
(flat timing, skew, utilization, the clock check), from `make
power-measures` and `make workload-power` on its layouts, and from the
clock-latency script on them (`runs/17_release_3_2.rst`). Release 3.0's
come from the clean `make signoff` of `02e62fc` (`runs/14_release_3_0.rst`),
its power on the locked measure from `runs/15_power_baseline.rst`, and its
clock arrivals from its sign-off extraction (`runs/17_release_3_2.rst`).
Release 3.1's are in `runs/16_release_3_1.rst`.

| target | specification | release 3.0 (160 MHz) | release 3.4 (160 MHz) | status |
|---|---|---|---|---|
| clock | `clk` at slow, 1.08 V, 125 C in `func` and `bist`, every corner | 6.25 ns; partition setup +0.145 ns, hold +0.090 ns; block +0.136 ns, +0.0749 ns | 6.25 ns; partition +0.074 ns, +0.102 ns; block +0.132 ns, +0.112 ns | met; the partition's setup is under the +0.10 ns that the release keeps, on strip B's bank 1 read (Open) |
| power during the virus map, inner copy, typical | partition at most 81.37 mW, block at most 397.77 mW (release 2.1's); project targets 81.27 and 397.07 mW | partition 87.09 mW, block 424.67 mW | partition 81.16 mW, block 394.48 mW; outer copy 79.20 mW | met, with the reserve |
| power, whole virus run | recorded | partition 71.99 mW (inner), 71.42 (outer); block 355.58 mW | partition 66.02 mW (inner), 64.41 (outer); block 324.57 mW (`make power-measures`) | recorded |
| power, workload, averaged over a burst period at 800 Hz | recorded (the chip's thermal budget) | partition 61.78 mW, block 304.01 mW | partition 54.36 mW, block 263.32 mW; during the map 73.07 and 353.40 mW, idle 18.54 and 90.95 mW (`make workload-power`) | recorded |
| static IR drop, map window's power | 1.0% partition, 0.7% block; 24 mV at 1.15x with both levels | partition 0.95% VDD, 0.89% VSS; block 0.56%; 20.9 mV | partition 0.88% VDD, 0.83% VSS (10.5 mV; 0.82% and 0.78% at the outer pair's tap); block 0.52% VDD and 0.54% VSS (6.3 and 6.4 mV); 19.3 mV VDD, 18.9 mV VSS at 1.15x | met |
| clock insertion | within 0.05 ns of release 3.0's at slow and fast on sign-off's timing files: partition mean, every port register and macro pin, the block's budget reference | partition mean 2.243 / 0.949 ns; budget reference 2.968 / 1.226 ns | partition mean +0.012 / +0.015 ns; budget reference within 0.050 ns at slow (`reg_clk` the farthest) and 0.043 ns at fast; 129 and 94 of the partition's 510 rows and 35 and 3 of the block's 176 beyond 0.05 ns (`make clock-check`) | missed (Open) |
| pins | every pin at its release 3.0 place | - | `make pin-check` passes at both levels | met |
| bank reads | each of the 19 banks' read slack at slow and fast | +0.145 ns or more at slow | +0.074 ns or more at slow (strip B's bank 1, whose clock leads its registers by 0.046 ns), +3.79 ns or more at fast; input hold +0.115 ns or more (map bank 0 at fast) | met |
| flat timing | the hierarchy as one, every mode, no end point unconstrained | every mode passes; func slow +0.136 ns, fast hold +0.075 ns | every mode passes at slow and fast; func slow +0.074 ns, fast hold +0.102 ns; `shift` times the outer relay stages through 151 gates opened by `scan_en` | met |
| register port reset | an access cut by `reg_rst_n` is performed whole or not at all, and once | - (release 3.2 fails at 63 of 938 offsets at slow and 25 at fast) | `make reset-timing`: 0 of 938 offsets fail at slow and at fast on the final netlists with the layout's delays; the faulty copy fails; `make formal` proves both synchronizers of `reg_rst_n` | met |
| pixel period | 256 cycles at 4 lanes | 256 | 256 (`FIGURE pixel_cycles`) | met |
| outline | 3.5:1, die at most 6,260,000 um2 | 4,679.04 x 1,336.8 um, 6,254,941 um2 | unchanged | met |
| utilization | 62%; the floorplan check fails a region above 70% | partition 64.67%, top region 69.72% | partition 65.10%, top region 70.32% (`make utilization-final` fails) | missed (Open) |
| cells | about 136,000 | partition 23,419 (x4), top 37,486 at synthesis | partition 23,227 (x4), top 36,979 at synthesis | met |
| clock skew | 0.6 ns in a partition, 0.8 ns over the block | partition 0.367 / 0.155 ns, block 0.428 / 0.178 ns | partition 0.435 / 0.235 ns, block 0.535 / 0.284 ns (slow / fast) | met |
| global-route overflow | no worse than release 3.1's 962 and 98 tracks | partition 1,744 tracks, block 414 | partition 911 tracks, block 1,180; 0 router violations | partition met, block missed (Open) |
| bench | the locked bench passes | 12 of 12 at 4 and 2 lanes | 12 of 12 at 4 lanes (sign-off) and at 2 lanes (`make bench LANES=2` on the RTL of release 3.3, which release 3.4 keeps); every port of the four partitions and of the block equal to release 3.0's RTL in all 12 runs | met |
| coverage, mutants | 90% of lines and branches; 85% and 70% caught | partition 100% / 100%, 90% and 85%; block 100% / 100%, 96.7% and 90% | partition 100% / 100%, 93.3% and 85%; block 100% / 100%, 93.3% and 95% | met |
| equivalence | last netlist equal to the RTL | EQUIVALENT at both levels | both final netlists EQUIVALENT to the RTL by `make equivalence`, the fault case refused; sign-off's equivalence passes at both levels | met |
| sign-off | SIGNOFF PASS at every level | PASS at both levels | `upam_part` SIGNOFF PASS (29 checks); `upam_top` SIGNOFF PASS (30 checks, worst clock pin 97.18 ps at typical) | met |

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
| `make formal` | the bounded proofs of the saturation flags and of `map_done` on the register file, each with the copy where the clear wins, and of the register port reset's two synchronizers, with a copy whose `reg_clk` side releases an edge early and one whose `clk` side the pin clears, all of which must fail |
| `make signoff` | rebuilds both levels, runs the sign-off on the partition (with the outer copy's IR fed at the outer pair's tap) and the block, records the figures in `runs/signoff.csv`, and runs the project's own checks (skew, the clock check, flat timing with the bank table and the classes of end points under +0.416 ns, utilization, TopMetal2, drop maps, spare clusters, scan nets, pictures and congestion maps, both levels' gate proofs and port comparisons, scan shift and reset simulations on the final netlists, the register port reset's timing simulation, equivalence, the register-file proofs) |
| `make handoff` | the views for chip integration under `build/handoff` (see `doc/integration.rst`) |
| `make pin-check` | every pin of both routed levels against its pin file (`flow/pins`), and the bad cases it must refuse |
| `make map-window` | the edges of the core's busy flags in the virus and workload runs, which set the power windows |
| `make -j 4 power-measures` | sign-off power and IR of both levels on `u_part1` (the measure of record) and `u_part0`, over the virus run's map window and the whole run, and the drop maps of the inner copy's map window (`build/power-measures/measures.tsv`) |
| `make -j 4 power-groups` | the phases' power and the register-group tables of both levels (`runs/15_power_*.tsv`) |
| `make clock-check` | every port register, macro pin, flops' mean and budget reference of both routed levels against release 3.0's arrivals at slow and fast on sign-off's timing files, within 0.05 ns, after refusing its bad tables |
| `make part-gates`, `make top-gates` | each level's gate proofs against release 3.0's units with their refused copies, and its ports compared with release 3.0's RTL in all 12 bench runs |
| `make release` | release runs of the sign-off at both levels, compared with the record |
| `make reset-timing` | the register port reset's fall stepped by 20 ps through a `GRID_STEP` write and a clear on the final netlists with the layout's delays at slow and fast, and the faulty copy that must fail (`reset-timing-case`) |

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

Closed at release 3.2 (commit `4dc3b2c`): every script that times or
measures a layout reads sign-off's timing files (the platform's Liberty
and wires extracted as sign-off extracts them), release 3.0's clock tables
made again from its sign-off extraction with no deviation on its own
netlists, the ECO's fitted factors gone, flat timing constrained in every
mode with a named list of registers that no clock reaches, the block's
gate proofs by induction, both trees rebuilt toward release 3.0's
arrivals with the partition's flops' mean and the block's budget reference
within 0.05 ns, both levels at SIGNOFF PASS with the power goals met, hold
above release 3.0's at both levels and the block's setup at +0.163 ns, and
the review of the tree, ECO and constraint changes (rows 91 to 96 of
`doc/design_review.rst`).

Closed at release 3.3 (commit `1b995d2`): the register port reset is
synchronized on both edges in `clk` and clears the pending access
synchronously, so no register that it keeps can take part of an access or
an access twice; a timing simulation of the final netlists with the
layout's delays shows the fault on release 3.2 and its absence on release
3.3, with its faulty copy refused; the review of the change (rows 97 to
101 of `doc/design_review.rst`); the interface, plan and integration notes
say what each reset does, edge by edge.

Closed at release 3.4 (commit `6723429`): both levels at SIGNOFF PASS
again. A last layout stage sizes up, on sign-off's wires of the routed
block, the drivers of clock nets over 0.20 ns at slow, walking the tree
through its inverters, and routes only their nets: three buffers, the
block's worst clock pin at 97.18 ps at typical and its clock spread at
slow at 0.535 ns. A proof of the register port reset's synchronizers
catches the mutant that the bench cannot see.

## Open

- The register port reset's timing simulation steps only the enables of a
  `GRID_STEP` write and a clear, at one phase of `reg_clk` against `clk`,
  and the simulator does not model metastability. Sign-off's mutants leave
  one survivor in the `reg_clk` synchronizer of the register port reset
  (its first stage stuck at 1), which releases the handshake one
  `reg_clk` edge early and which no port shows. `make formal` refuses it,
  but sign-off's mutant score runs the locked bench alone and still counts
  it.
- The clock arrivals of single registers are not all release 3.0's. On
  sign-off's timing files 129 of the partition's 510 rows at slow and 94
  at fast are more than 0.05 ns off (strip A bank 0's clock pin 0.168 ns
  early, the relay's status outputs 0.158 ns early, half 0 of the AFE input
  registers 0.119 ns late at fast), and 59 and 15 of the block's 176 (the
  readout's map data 0.087 ns late, `reg_clk` 0.055 ns late at slow) at
  release 3.2, and 35 and 3 of the block's at release 3.4 (`reg_rdata`
  0.064 ns late at slow, the four readout registers under the resized leaf
  up to 0.062 ns early).
  Aligning the partition's pins on these wires cost 81.39 to 81.78 mW in
  six trials against the target of 81.27 mW, so the release holds only the
  partition's flops' mean, which is within 0.015 ns, and the block's budget
  reference, within 0.046 ns (`runs/17_release_3_2.rst`). The chip must
  time its AFE and interconnect registers against the table in
  `doc/integration.rst`. `signoff/pending` lists the clock check.
- The partition's setup at sign-off is +0.074 ns, under the +0.10 ns that
  the release keeps, on strip B's bank 1 read, whose clock pin leads its
  registers by only 0.046 ns. It passes sign-off.
- The block's top region is at 70.32% against the floorplan check's 70%
  (`make utilization-final` fails, `signoff/pending`), and its global route
  overflows by 1,180 tracks against release 3.1's 98, in the channel under
  map bank 1. The partition's is 911 tracks. Detailed routing is clean at
  both levels, but the ECO's route over map bank 2 closes only while the
  ECO changes few nets there: a tree stage that kept its slews under
  0.165 ns gave an ECO that rewired 639 connections and stopped at 68
  violations, where the router asked for fewer wires over that bank
  (`runs/19_clock_slew_stage.rst`).
- The tree stage sizes leaf drivers for arrival alone; the stage after the
  ECO repairs their slews on the routed block.
- The repair's setup margin in a partition (0.15 ns) is kept from release
  3.1, fitted to a cause that the finish stage no longer has.
- Flat timing opens the gates that `scan_en` opens in `shift` for both
  edges, so capture paths into the relay and spare flops there are timed
  though silicon blocks them (pessimistic only).
- 146 of the block's 652 signal pins and 6 of the partition's moved along
  the south edge against release 2.1 (pin placement by load); every pin
  keeps its edge, and `doc/integration.rst` lists them.
- `ID` names no release, so firmware cannot tell release 3.4, 3.3 or 3.2
  from 3.1, 3.0, 2.1 or 2.0 by a register (`doc/design_review.rst` row
  55).
- The block's spare clusters cover the top region and its channels; 492
  placed cells in the north strip and outer channels (port buffers, hold
  delays) lie up to 1.8 mm from a cluster.
- Sign-off's equivalence check passes, but by its own notes 576 of 12,646
  compare points at the partition (the apodization products) and 464 of
  26,640 at the block (the delay generator's root steps) rest on 20,000
  random cycles, not a proof. `make equivalence` proves both final netlists
  against the RTL with the scan enable held at 0.
- Surviving mutants without a port-visible effect are listed in
  `tb/README.rst` with the reason for each. The release's draws left two
  in changed units that the locked bench cannot reach (`bist_inject`
  loading outside its request, the packer's state never reset); the
  partition's proofs have a copy with each and refuse both.
