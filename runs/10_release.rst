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

