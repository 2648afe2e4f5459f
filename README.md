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
clusters of both levels in `doc/images/upam_*_spares.png`, release 2.1's
metal-only change (used spares and rerouted nets) in
`doc/images/upam_top_eco2*.png`, and the static IR drop maps in
`doc/images/ir_upam_*.png`.

## Releases

| release | commit | what it is | rebuild |
|---|---|---|---|
| 2.1 | `f079080` | release 2.0 with `STATUS` bit 15 `map_done`, made as a metal-only ECO on the routed 2.0 block from spare cells (same cells in the same places; Metal1 to Metal5 and Via1 to Via4 change, the top masks and base layers are held), and `scan_en` and the capture cycle timed in `shift` at both levels (`runs/13_release_2_1.rst`) | `git checkout f079080`, then `make signoff` (both 2.0 levels and the ECO block), `make release`, `make handoff` (the ECO block's views in `build/handoff-eco2`) |
| 2.0 | `709f804` | the base revision for the next tape-out: release 1.1's function in the RTL, spare cells in both levels, the partitions' scan ports wired short (`runs/12_release_2_0.rst`) | `make signoff`, `make release`, `make handoff` at `709f804` |
| 1.1 | `a2b7647` | release 1.0 with three sticky saturation flags in `STATUS`, made as a functional ECO on the routed 1.0 block (`runs/11_eco_saturation_flags.rst`) | `git checkout a2b7647`, then `make signoff` (both 1.0 levels and the ECO), `make release`, `make handoff` (its views in `build/handoff-eco1`) |
| 1.0 | `e710d92` | both levels at full size in the 62% outline (`runs/10_release.rst`) | `git checkout e710d92`, then `make signoff`, `make release`, `make handoff` |

**Release 2.1 is commit `f079080`**. In a clean clone of it, one `make
signoff` rebuilt both 2.0 levels (their DEF and GDS the same as the build
of `709f804`) and the ECO block, and gave SIGNOFF PASS for `upam_part` (28
checks), `upam_top` (30) and `upam_top_eco2` (31, with its frozen table and
goals) with every project check passing (exit status 0, 6,163 s). The
three release runs of `make release`, run one by one in the same clone,
passed (29, 31 and 32 checks, every recorded figure compared), and `make
handoff` built and read back the 2.0 and the ECO block's views (READBACK
PASS, 10 steps each, 189 s). `.ci/run` with an empty `HOME` passed in a
clean clone of `28a9eaf` (the records after `f079080`) in 916 s, and
earlier on `9ddd58e` in 1,104 s.

Release 2.0 is commit `709f804`. In a clean clone of it, one `make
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
every run). Release 2.1 rebuilds both 2.0 levels file for file, so their
figures below hold for it too; its own follow the table. The commits after
`f079080` change only records and documents.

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

Release 2.1 beside 2.0, from the `make signoff` in a clean clone of
`f079080` (`runs/13_release_2_1.rst`). The partition is release 2.0's; the
block is the ECO block `upam_top_eco2`:

| target | specification | release 2.0 | release 2.1 | status |
|---|---|---|---|---|
| the change | `STATUS` bit 15 `map_done` as specified in `doc/interface.rst`, metal layers only | - | one flop and four gates of spare cluster 13; cells added, removed, moved, resized 0; 19 nets rerouted (bound 19); frozen ports, pins, pin order, outline, placement, base layers, clock tree, TopVia1 to TopMetal2 | met |
| masks | as few as the fix allows | - | Metal1 to Metal5 and Via1 to Via4 change (Via4 and Metal5 by 5 nets), TopVia1, TopMetal1, TopVia2, TopMetal2 and the base layers held | met, with the open item below |
| clock | 150 MHz, every mode and corner | block +0.188 ns setup, +0.0805 ns hold | +0.187955 ns (0.15 ps under 2.0, on 2.0's worst path, by the new wires' coupling to the clock trunk), +0.0805 ns; new paths at least +1.025 ns setup and +0.188 ns hold | met |
| scan enable and capture | timed in `shift` | held by case analysis, not timed | timed at both levels: partition shift setup +19.537 ns, hold +0.084 ns; block +4.795 ns, +0.0805 ns; flat: `scan_en` +23.362 ns setup, +0.127 ns hold | met |
| flat timing | the hierarchy as one | every mode passes | every mode passes on the ECO block | met |
| equivalence | final netlist equal to the RTL | EQUIVALENT | ECO netlist EQUIVALENT to the patched RTL, and with bit 15 masked to the 2.0 RTL; both refused inputs NOT-EQUIVALENT | met |
| bench | every run passes | 11 of 11 | 12 of 12 at 4 and 2 lanes with `map_done`; 24 of 24 in gate simulation of the ECO netlist | met |
| spare cells | the check lists what a change used | 41 complete clusters at the block | 40 complete, cluster 13 partly used (5 cells); farthest logic cell 146.1 um from a placed cluster, 181.5 um from a complete one | met |
| scan chains | every chain shifts | top at most 1,167 | chain 17 at 1,168 with the spare flop; every chain shifts on the ECO netlist | met |
| clock skew, IR, power | as 2.0 | block 0.426 / 0.239 ns, 0.46%, 332.2 mW | unchanged | met |
| sign-off | SIGNOFF PASS at every level | PASS at both levels | PASS for `upam_part`, `upam_top` and `upam_top_eco2`, and as release runs | met |

## Using the repository

The project needs the installed `signoff` command (the sign-off), IHP
SG13G2 under `$PDK_ROOT`, OpenROAD, OpenSTA, Verilator, Yosys, KLayout and
the team tools listed in `tools/README.rst`, which also says which tool runs
each step.

| command | what it does |
|---|---|
| `make ci` | the test command: lint, the bench, the flags' bounded proof, sign-off of sources, bench, mutants and coverage at both levels, both levels to GDS with their slack and router violations checked, the floorplan checks with the spare clusters and their bad case, early sign-off of both placed levels, the netlist simulations, the equivalence proofs with their fault cases, the scan nets' wire, and ECO 2: its patched bench under sign-off, its stage through detailed routing and the splice with the router's violations on the changed nets checked, both proofs of its netlist with their refused inputs, and the `map_done` proof |
| `make bench` | builds the bench once and runs every run of `design.json` (`LANES=2` for the second build) |
| `make synth`, `make place`, `make gds` | synthesis, placement, and both levels to GDS |
| `make views` | the partition's LEF and one Liberty view a corner |
| `make cases` | regenerates the bench's expected values from the reference model |
| `make formal` | the bounded proof of the saturation flags on the register file, and the copy where the clear wins, which must fail |
| `make eco`, `make eco-bench`, `make eco-formal` | ECO 2 (release 2.1): the patched copy of the tree and the metal-only change on the routed 2.0 block through GDS (`build/upam_top_eco2`), the patched bench, and the `map_done` proof with its clear-wins copy |
| `make signoff` | rebuilds both levels and the ECO block, runs the sign-off on the partition (with its IR also fed at the outer pair's tap), the block and the ECO block, records the figures in `runs/signoff.csv`, and runs the project's own checks on all (skew, flat timing, utilization, TopMetal2, drop maps, spare clusters with the used ones, scan nets, pictures, scan shift and reset simulations on the final netlists, equivalence, both proofs) |
| `make handoff` | the views for chip integration under `build/handoff`, and the ECO block's under `build/handoff-eco2` (see `doc/integration.rst`) |
| `make release` | release runs of the sign-off at both levels and of the ECO block, compared with the record |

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
| `scripts/` | utilization, floorplan and spare checks, flow check, scan nets, GDS merge and compare, skew, flat timing, drop maps, netlist simulations, pictures, hand-off helpers, the scripts of a functional ECO (`eco_cones.py`, with `flow/eco_functional.tcl`), kept for the next one, and those of a metal-only ECO (`eco_hold_nets.py`, `def_splice.py`, with `flow/eco_metal*.tcl`) |
| `eco/` | ECO 2's patch of the RTL, model and bench, its pin moves onto spare cells, and its bounded proof |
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
patch gave at commit `a2b7647` (`diff -r` empty). Release 2.1's flag is a
patch under `eco/02_map_done/`, applied to a copy of the tree, so that
`rtl/` stays release 2.0's and rebuilds its layouts exactly. The outline
that 62% gives is in `doc/plan.rst` (Floorplan, RTL freeze).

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

Closed at release 2.1 (commit `f079080`): ECO 2, `STATUS.map_done`, as a
metal-only change on spare cells of the routed 2.0 block (planned in
`doc/plan.rst` and reviewed, `doc/design_review.rst` rows 40 to 55),
signed off with its frozen table (base layers and top masks held) and
goals, with both proofs of equivalence and their refused inputs, the new
bench run on the RTL and in gate simulation, and its release run and
hand-off views; `scan_en` and the capture cycle timed in `shift` at both
levels, with no violation.

## Open

- Release 2.1 changes nine masks, Metal5 and Via4 among them: the tapped
  net `access_wdata[15]` ran on Metal5 in 2.0 and is routed again whole,
  and the router took Metal5 for four short nets. Two sessions that kept
  the old wires still changed Metal5 (`runs/13_release_2_1.rst`).
- The gate that the read term replaced (`_31206_`) stays in place with its
  output open; its stuck-at faults cannot be seen until a full revision
  removes it (`doc/design_review.rst` row 52).
- `ID` names no release, so firmware cannot tell release 2.1 from 2.0 by a
  register; on 2.0 bit 15 reads 0 (row 55).
- ECO 2's block setup is 0.15 ps under 2.0's (+0.187955 against +0.1881 ns)
  by the new wires' coupling to the clock trunk (`runs/13_release_2_1.rst`).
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
- Sign-off's equivalence check passes, but by its own note 592 of 12,646
  compare points at the partition (the apodization products) and 505 of
  26,616 at the block (the delay generator's remainders) rest on 20,000
  random cycles, not a proof. `make equivalence` proves both final netlists
  against the RTL with the scan enable held at 0.
- Surviving mutants without a port-visible effect are listed in
  `tb/README.rst` with the reason for each.
