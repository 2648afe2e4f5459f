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
Release 3.0 is the 160 MHz speed grade (6.25 ns at the slow corner) of
release 2.1's function, in the same outline and with its pins on the
same edges;
releases 1.0 to 2.1 ran at 150 MHz. Release 3.1, in progress, is to bring
release 3.0 back inside release 2.1's power as a drop-in replacement: its
first step, landed here, measures both releases on the inner partition copy
over the virus run's map window, holds every pin at its 3.0 place, and
plans the recovery (`runs/15_power_baseline.rst`, `doc/plan.rst`, Power
recovery).

![Routed block](doc/images/upam_top_routed.png)

The routed partition is in `doc/images/upam_part_routed.png`, the spare
clusters of both levels in `doc/images/upam_*_spares.png`, the global-route
congestion maps in `doc/images/congestion_*.png`, and the static IR drop
maps in `doc/images/ir_upam_*.png`.

## Releases

| release | commit | what it is | rebuild |
|---|---|---|---|
| 3.0 | `02e62fc` | 160 MHz speed grade of release 2.1: `map_done` in the RTL, the map update's sum in a cycle of its own, the output shift registered beside the shifters, the partition's placement across its banks, repair on wires scaled as sign-off extracts them (`runs/14_release_3_0.rst`) | `make signoff`, `make release`, `make handoff` at that commit |
| 2.1 | `f079080` | release 2.0 with `STATUS` bit 15 `map_done`, made as a metal-only ECO on the routed 2.0 block from spare cells, and `scan_en` and the capture cycle timed in `shift` at both levels (`runs/13_release_2_1.rst`) | `git checkout f079080`, then `make signoff` (both 2.0 levels and the ECO block), `make release`, `make handoff` (the ECO block's views in `build/handoff-eco2`) |
| 2.0 | `709f804` | the base revision with spare cells: release 1.1's function in the RTL, the partitions' scan ports wired short (`runs/12_release_2_0.rst`) | `make signoff`, `make release`, `make handoff` at `709f804` |
| 1.1 | `a2b7647` | release 1.0 with three sticky saturation flags in `STATUS`, made as a functional ECO on the routed 1.0 block (`runs/11_eco_saturation_flags.rst`) | `git checkout a2b7647`, then `make signoff`, `make release`, `make handoff` (its views in `build/handoff-eco1`) |
| 1.0 | `e710d92` | both levels at full size in the 62% outline (`runs/10_release.rst`) | `git checkout e710d92`, then `make signoff`, `make release`, `make handoff` |

**Release 3.0 is commit `02e62fc`**. In a clean clone of it, one `make
signoff` rebuilt both levels from the RTL and gave SIGNOFF PASS for
`upam_part` (27 checks) and `upam_top` (29 checks) at 6.25 ns, with every
project check passing (exit status 0, 4,012 s): flat timing in every mode
and corner with the bank table, skew, utilization, TopMetal2, drop maps,
spare clusters, scan nets, scan shift through all 4 and 24 chains and the
reset check on the final netlists, equivalence of both final netlists with
the fault case refused, and both bounded proofs with their failing copies
(`runs/14_release_3_0.rst`). The clone sits outside this checkout's folder,
so its runs compared no lock; `signoff lock` in the working checkout passes
(8 locked files, `tb/` equal to the locked bench). The two release runs of `make release`, run next in
the same clone, passed (28 and 30 checks, every recorded figure compared), and
`make handoff` built and read back the 3.0 views (READBACK PASS, 10 steps).
`.ci/run` with an empty `HOME` passed in clean clones of `2069847` (1,178 s)
and `039dcf9` (924 s), both records after `02e62fc`, and of `7eeb336`
(1,074 s), with the pin files and `make pin-check`. The commits after
`02e62fc` change records, documents, the measurement targets and the pin
placement, which now reads release 3.0's pin files and rebuilds release
3.0's layouts unchanged (`runs/15_power_baseline.rst`).

## Targets and results

Release 3.0's figures come from the clean `make signoff` of commit
`02e62fc` described above, and release 2.1's from the one of commit
`f079080` (`runs/13_release_2_1.rst`; its block is the ECO block, its
partition release 2.0's). Flat timing, skew and utilization are the
project's own checks in the same run (`runs/14_release_3_0.rst`). The rows
on the inner copy and the map window come from `make power-measures` at
commit `a5c09ba`, on release 3.0's layouts rebuilt from that tree and equal
to those of `02e62fc`, and from the same sign-off runs on the layouts of
`f079080` for release 2.1; the workload's figures come from `make
workload-power` (commit `73fea0b`) on the layouts of `02e62fc`
(`runs/15_power_baseline.rst`). The power rows name the measure they rest
on: `u_part0` over the whole run is the measure of every release up to 3.0.

| target | specification | release 2.1 (150 MHz) | release 3.0 (160 MHz) | status |
|---|---|---|---|---|
| clock | `clk` at slow, 1.08 V, 125 C in `func` and `bist`, every corner | 6.666 ns; partition setup +0.614 ns, hold +0.084 ns; block +0.188 ns, +0.0805 ns | 6.25 ns; partition +0.145 ns, +0.090 ns; block +0.136 ns, +0.0749 ns | met; block hold 6 ps under release 2.1's, path named below |
| bank reads | each of the 19 banks' read slack at slow and fast | - | +0.145 ns or more at slow, +3.80 ns or more at fast; input hold +0.092 ns or more | met |
| flat timing | the hierarchy as one, every mode | every mode passes; func slow +0.188 ns | every mode passes; func slow +0.136 ns, fast hold +0.075 ns; 1,227 end points under +0.416 ns, none negative | met |
| pixel period | 256 cycles at 4 lanes | 256 | 256 (`FIGURE pixel_cycles`, workload run at 6.25 ns); a 512-pixel map in 819.7 us | met |
| outline | 3.5:1, die at most 6,260,000 um2 | 4,679.04 x 1,336.8 um, 6,254,941 um2 | unchanged; every pin on its edge, 146 moved along the south edge (`doc/integration.rst`) | met |
| utilization | 62%; the floorplan check fails a region above 70% | partition 63.87%, top region 69.68% | partition 64.67%, top region 69.72% (857,308 um2) | met |
| channels | at most 40 um | 20.16 um | 20.16 um | met |
| cells | about 136,000 | partition 23,312 (x4), top 37,065 at synthesis | partition 23,419 (x4), top 37,486 at synthesis | met |
| clock skew | 0.6 ns in a partition, 0.8 ns over the block | partition 0.373 / 0.154 ns, block 0.426 / 0.239 ns | partition 0.367 / 0.155 ns, block 0.428 / 0.178 ns (slow / fast) | met |
| static IR drop, virus power | 1.0% partition, 0.7% block | partition 0.75% VDD, 0.70% VSS; block 0.46% | partition 0.81% VDD, 0.75% VSS (9.71, 9.04 mV; 0.77% at the outer pair's tap); block 0.49% VDD, 0.50% VSS (5.91, 5.98 mV) | met |
| static IR drop at 1.15x virus power | 24 mV per rail, both levels added | 16.7 mV | VDD 18.0 mV, VSS 17.3 mV (partition 9.71 and 9.04 mV, block 5.91 and 5.98 mV, times 1.15) | met |
| power, virus run, `u_part0`, whole run | recorded | partition 66.9 mW, block 332.2 mW | partition 71.4 mW, block 353.3 mW (typical, virus run at 6.25 ns) | recorded |
| power, virus run, inner copy `u_part1`, map window | release 3.1: release 2.1's figure less 0.1 mW (partition) and 0.3 + 4 x 0.1 mW (block) | partition 81.37 mW, block 397.77 mW (proposed bounds) | partition 87.09 mW, block 424.67 mW; whole run 71.99 and 355.58 mW | release 3.1's to meet; levers planned, the partition's not yet enough (plan, Power recovery) |
| power, workload, averaged over a burst period at 800 Hz | recorded (the chip's thermal budget) | not measured | partition 61.78 mW, block 304.01 mW; during the map 80.12 and 392.08 mW (project's script) | recorded |
| static IR drop, map window's power | as above | partition 0.88%, block 0.52% | partition 0.95% VDD, 0.89% VSS; block 0.56%; 20.9 mV at 1.15 times | met |
| pins | every pin at its release 3.0 place from release 3.1 on | - | pin files from 3.0's routed DEFs; rebuilt layouts equal to 3.0's | met (`make pin-check`) |
| global-route overflow | recorded; the partition's reduced at its cause | partition 1,552 tracks, block 182 | partition 1,744 tracks (2,852 before the fix), block 414; 0 router violations at both levels | recorded; the partition's remains above release 2.1's, cause in the plan |
| bench | the locked bench passes | 12 of 12 at 4 and 2 lanes | 12 of 12 at 4 lanes (sign-off, CI) and at 2 lanes (`make bench LANES=2` on the release RTL) at 6.25 ns | met |
| coverage, mutants | 90% of lines and branches; 85% and 70% caught | pass | partition 100% / 100%, 90% and 85% caught; block 100% / 100%, 96.7% and 90% caught | met |
| equivalence | last netlist equal to the RTL | EQUIVALENT | both final netlists EQUIVALENT to the RTL by `make equivalence`, the fault case refused; sign-off's equivalence passes at both levels | met |
| sign-off | SIGNOFF PASS at every level | PASS at both levels and the ECO block | `upam_part` SIGNOFF PASS (27 checks); `upam_top` SIGNOFF PASS (29 checks) | met |

## Using the repository

The project needs the installed `signoff` command (the sign-off), IHP
SG13G2 under `$PDK_ROOT`, OpenROAD, OpenSTA, Verilator, Yosys, KLayout and
the team tools listed in `tools/README.rst`, which also says which tool runs
each step.

| command | what it does |
|---|---|
| `make ci` | the test command: lint, the bench at 4 lanes, the bounded proofs, sign-off of sources, bench, mutants and coverage at both levels, both levels to GDS with their slack and router violations checked, the floorplan checks with the spare clusters and their bad case, early sign-off of both placed levels, the netlist simulations, the equivalence proofs with their fault cases, and the scan nets' wire |
| `make bench` | builds the bench once and runs every run of `design.json` at its `clk` period (`LANES=2` for the second build) |
| `make synth`, `make place`, `make gds` | synthesis, placement, and both levels to GDS |
| `make views` | the partition's LEF and one Liberty view a corner |
| `make cases` | regenerates the bench's expected values from the reference model |
| `make formal` | the bounded proofs of the saturation flags and of `map_done` on the register file, each with the copy where the clear wins, which must fail |
| `make signoff` | rebuilds both levels, runs the sign-off on the partition (with its IR also fed at the outer pair's tap) and the block, records the figures in `runs/signoff.csv`, and runs the project's own checks (skew, flat timing with the bank table and the classes of end points under +0.416 ns, utilization, TopMetal2, drop maps, spare clusters, scan nets, pictures and congestion maps, scan shift and reset simulations on the final netlists, equivalence, both proofs) |
| `make handoff` | the views for chip integration under `build/handoff` (see `doc/integration.rst`) |
| `make pin-check` | every pin of both routed levels against its pin file (`flow/pins`), and the bad cases it must refuse |
| `make map-window` | the edges of the core's busy flags in the virus and workload runs, which set the power windows |
| `make -j 4 power-measures` | sign-off power and IR of both levels on `u_part0` and `u_part1`, over the whole virus run and its map window, and the drop maps of the inner copy's map window (`build/power-measures/measures.tsv`) |
| `make -j 4 power-groups` | the phases' power and the register-group tables of both levels (`runs/15_power_*.tsv`) |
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
| `formal/` | bounded proofs of register rules that the bench cannot reach from the ports |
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
to 85 of `doc/design_review.rst`), trials of its levers in working copies,
and every pin held at its release 3.0 place.

## Open

- Release 3.1's recovery itself. The proposed bounds are release 2.1's
  81.37 mW a partition and 397.77 mW over the block (inner copy, map
  window), against release 3.0's 87.09 and 424.67 mW. The levers found so
  far reach the block's own cells' share, but in a partition they come 0.6
  to 1.5 mW short of the 5.82 mW needed once the clock insertion is held at
  release 3.0's (`doc/plan.rst`, Power recovery). The bound is not eased.

- Block hold at sign-off is +0.0749 ns, 6 ps under release 2.1's
  +0.0805 ns, on a scan path, `u_reg_file.g_word[3].word[13]` into the scan input of
  `u_reg_file.g_word[0].word[24]` at the fast corner; the flow keeps a hold
  margin of 0.05 ns on wires scaled as sign-off reads them.
- The partition's global route overflows by 1,744 tracks, above release
  2.1's 1,552 though down from 2,852 on the first 6.25 ns layout. What
  remains is the crossing of about 280 nets through the 77 um inner column
  beside banks 1 and 2 and the turn of the samples out of the input band
  (`doc/plan.rst`, Speed grade, Routing). The block's is 414 tracks (182 in
  release 2.1). Detailed routing is clean at both levels. An input band of
  7 rows took the partition to 1,166 tracks, but moved its clock insertion
  and left a map bank read of the block at -0.056 ns, so it waits for the
  map banks' lead to be scheduled again (`runs/14_release_3_0.rst`).
- 146 of the block's 652 signal pins and 6 of the partition's moved along
  the south edge against release 2.1 (pin placement by load); every pin
  keeps its edge, and `doc/integration.rst` lists them.
- In each partition, strip A's bank 0 has the least clock lead, 0.063 ns at
  slow and -0.030 ns at fast; it reads with +0.145 ns and +3.80 ns.
- `ID` names no release, so firmware cannot tell release 3.0 from 2.1 or
  2.0 by a register (`doc/design_review.rst` row 55).
- The block's spare clusters cover the top region and its channels; 896
  cells in the north strip and outer channels (port buffers, hold delays)
  lie up to 1.8 mm from a cluster.
- Sign-off's equivalence check passes, but by its own note 566 of 12,646
  compare points at the partition (the apodization products) and 524 of
  26,640 at the block (the delay generator's remainders) rest on 20,000
  random cycles, not a proof. `make equivalence` proves both final netlists
  against the RTL with the scan enable held at 0.
- Surviving mutants without a port-visible effect are listed in
  `tb/README.rst` with the reason for each; the release's draws found no
  new one.
