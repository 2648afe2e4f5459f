Sign-off from a clean checkout and release 1.0
==============================================

Each run below is ``make signoff`` in a fresh clone with an empty
``build/``: synthesis, both levels to GDS, the sign-off of the partition
(and its power and IR fed at the outer pair's tap), the sign-off of the
block, then the project's own checks on the final layouts. ``make
release`` then repeats both sign-off runs as release runs, which compare
every figure with the record.

First clean runs
----------------

Commit ``fbc11d8`` (the third floorplan of run 8) failed the partition's
fanout and the block's port buffers; both are described in run 8.

Commit ``1987fd3`` was started with ``--release`` and ``--record`` together,
which the sign-off command refuses::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so ``make release`` became a target of its own. The block's run on that
layout failed one electrical item, at the slow corner in every mode::

    fail slew/func/slow_1p08V_125C: 67 pins over; worst u_part3/status_in[6] 2.338 ns (at most 2.122)

The outer partitions' constant inputs on their outer edge were one net of
114 pins each, driven by one buffer, along an edge with no rows beside it.
A 15% slew margin in the ECO repair did not split the net and cost 0.2 ns
of setup elsewhere, so it was taken out again; the route stage now puts a
buffer in front of each group of eight partition pins on such a net (28
buffers), and those pins' slew fell to 0.38 ns.

Commit ``952ea6a`` passed everything at the partition (SIGNOFF PASS, and a
release run of the partition passed too) and everything at the block but
DRC::

    fail rule/NW.b1: 260 of '5.1.NW.b1 : Min. PWell width between NWell regions
    (different net) is 1.8 um' at (2633.28, 1321.72) in upam_top, ...

The top map bank's north edge lay level with the partitions' top edge, and
the north strip's first row, now 2.16 um above it, put its well too close to
the bank's. The bank now sits 2.1 um lower (commit ``5a099d7``).

Commit ``5a099d7`` passed DRC at both levels and failed one electrical
item at the block, a repair buffer's load at the slow corner::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer3429/X 309.3 fF (at most 300)

The ECO repair at the block now keeps 12% of each load limit in hand, the
excess of sign-off's slow extraction over the flow's wires (commit
``d08dae2``); it resized two buffers and left setup where it was.

The signed-off run
------------------

``make signoff`` in a clean clone of commit ``d08dae2`` gave SIGNOFF PASS at
both levels, and a release run of the partition on the same layout passed
too (29 checks, the record compared). The block's release run was not
made: the session's time ran out after the recorded runs.

================================= ================== ==================
figure (sign-off)                 upam_part          upam_top
================================= ================== ==================
verdict                           PASS, 28 checks    PASS, 30 checks
setup slack, every mode, corner   +0.473 ns          +0.089 ns
hold slack                        +0.078 ns          +0.090 ns
power, virus run, typical         66.7 mW            330.4 mW
static drop VDD / VSS             0.86% / 0.83%      0.46% / 0.46%
same at the outer pair's tap      0.85% / 0.80%
drop limit                        1.0%               0.7%
drop at 1.15x, VDD                11.96 mV           6.36 mV
die                               864.96 x 1,311.6   4,679.04 x 1,336.8
DRC, LVS, antennas                clean              clean
gatesim, mutants, coverage        pass               pass
================================= ================== ==================

The two levels' drops at 1.15 times the virus power add to 18.3 mV on VDD
and 17.8 mV on VSS, against 24 mV.

The project's own checks in the same run: flat timing over the hierarchy
passes in every mode at both corners (func slow setup +0.089 ns, equal to
the block's sign-off, and fast hold +0.078 ns, equal to the partition's);
clock skew 0.442 ns (slow) and 0.198 ns (fast) in the partition, 0.501 ns
and 0.235 ns over the block; no TopMetal2 in either GDS; the flow's slack
and router violations against ``signoff/pending`` (partition +0.529 /
+0.095 ns, block +0.311 / +0.098 ns, no violation). Routed utilization is 62.9% for
the block, 63.8% for the partition and 69.1% for the top region, each under
the 70% check. The scan shift simulation passes through all 4 partition
chains and all 24 block chains, and the four-state reset check finds no
control output unknown after reset, on the final netlists. Every bad-input
case of these checks failed as it should, and ``make signoff`` ended with
exit status 0. The block's drop maps of this run are
``doc/images/ir_upam_top_vdd.png`` and ``_vss.png``.

Release 1.0
-----------

The partition's TopMetal1 fix (commit ``0deec1c``, recorded in the
power-virus record) changed the partition's layout, so the whole sequence
was made again in a clean clone of commit ``e710d92``, with an empty
``build/``, in one shell: ``make signoff``, then ``make handoff``, then
``make release``. A run of the same sequence on commit ``cd646f3`` (the
layout of ``d08dae2``) was stopped during the block's DRC once the fix had
passed its own checks; its partition sign-off had passed.

``make signoff`` ended with exit status 0: SIGNOFF PASS at both levels
(verdicts in ``signoff/e710d92_*.txt``, figures in ``signoff.csv``).

================================= ================== ==================
figure (sign-off, e710d92)        upam_part          upam_top
================================= ================== ==================
verdict                           PASS, 28 checks    PASS, 30 checks
setup slack, every mode, corner   +0.411 ns          +0.184 ns
hold slack                        +0.082 ns          +0.081 ns
power, virus run, typical         66.5 mW            328.6 mW
static drop VDD / VSS             0.73% / 0.67%      0.45% / 0.45%
same at the outer pair's tap      0.69% / 0.65%
drop limit                        1.0%               0.7%
drop at 1.15x, VDD / VSS          10.02 / 9.30 mV    6.14 / 6.20 mV
die                               864.96 x 1,311.6   4,679.04 x 1,336.8
DRC, LVS, antennas                clean              clean
gatesim (BIST included), mutants, pass               pass
coverage
================================= ================== ==================

The two levels' drops at 1.15 times the virus power add to 16.2 mV on VDD
and 15.5 mV on VSS, against 24 mV (18.3 and 17.8 mV on ``d08dae2``).

The project's own checks in the same run: flat timing passes in every mode
at both corners (func slow setup +0.175 ns, fast hold +0.081 ns); clock
skew 0.406 ns (slow) and 0.171 ns (fast) in the partition, 0.496 ns and
0.178 ns over the block; no TopMetal2 in either GDS; the flow's slack and
router violations (partition +0.346 / +0.098 ns, block +0.268 / +0.101 ns,
no violation); routed utilization 62.8% for the block, 63.7% for the
partition and 69.0% for the top region; scan shift through all 4 partition
chains and all 24 block chains, and no control output unknown after reset,
on the final netlists. Every bad-input case of these checks failed as it
should.

The block's setup margin rose from +0.089 to +0.184 ns. The block's clock
tree, built to the partition's new views, came out differently: at slow it
reaches the top's registers at a mean of 2.567 ns after the ``clk`` pin,
against 2.784 ns on ``d08dae2``. The path into a map bank's input register
that set the old margin (+0.089 ns, from ``dout_reg[34]`` to
``pin_din[38]`` of map bank 0) now reads +0.294 ns. The worst setup path
is now from the ``scan_in[0]`` port into partition 0 (+0.184 ns in
``func``), one of the scan ports whose wires run along the south strip
(Open in the README).

``make handoff`` then built every view and read each one back (READBACK
PASS, 10 steps); the tap currents and clock latencies in
``doc/integration.rst`` come from this run.

``make release`` then ran the release runs of both levels in the same
clone, each comparing every figure with the record that ``make signoff``
had just written: SIGNOFF PASS for ``upam_part`` (29 checks, 15 figures
compared) and for ``upam_top`` (31 checks, 16 figures compared), exit
status 0 (``signoff/e710d92_upam_part_release.txt`` and
``signoff/e710d92_upam_top_release.txt``). This is release 1.0.

``make equivalence`` on the same commit, in a clone of its own with the
same layout, proved both final netlists EQUIVALENT to the RTL with the scan
enable held at 0, and the fault case came out NOT-EQUIVALENT as it should.

Sign-off's antenna check reads the partitions as abstracts, so a net that
crosses a partition's edge is not judged whole there. As a one-off run, the
kit's KLayout antenna deck was run on the block's merged GDS of this
commit (``build/upam_top/final.gds``, every partition's cells and wires
included), in a copy changed so that only a diode of more than 0.16 um2 on
the net itself protects a gate and the deck's relaxed ratio for protected
gates is not used. It ran for 19 minutes and reported no marker in any
category. This run is not part of ``make signoff``, and it was not tried
on a bad input, so it is a record of one result, not a project check.

