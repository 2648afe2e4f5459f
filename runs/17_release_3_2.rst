Release 3.2: release 3.1 as a drop-in for release 3.0
=====================================================

Release 3.2 keeps release 3.1's RTL, pins, outline and power budget and
rebuilds both clock trees toward release 3.0's arrivals, with flat timing
constrained in every mode. This run records the change of the timing
files, the tree trials at both levels, and the clean sign-off of commit
``4dc3b2c``.

One set of timing files
-----------------------

The clock-latency script, the generator of release 3.0's tables and the
power script read the kit's standard-cell Liberty, while the flow and
sign-off's timing read the flow platform's copy, and the ECO stage scaled
its targets by 0.990 and 0.987 to make up for it. All three now read the
platform's copy and the factors are gone (commit ``3214fce``). The review
of the tree changes then showed that the flow's own extraction (the
platform's rules, a tenth of the technology LEF's cut resistance, nominal
capacitance) is not what sign-off times either (design review row 92), so
the flow now extracts as sign-off does in every stage, and release 3.0's
tables were made again from its sign-off extraction (``4a0fb11``). Release
3.0's routed netlists pass the check against every table with no deviation
at any of the 686 rows.

============================ ========================= ======================== ================
release 3.0, ns, slow / fast kit Liberty, flow's wires platform's, flow's wires sign-off's files
============================ ========================= ======================== ================
partition flops' mean        2.140 / 0.926             2.121 / 0.915            2.243 / 0.949
block flops' mean            3.054 / 1.300             2.978 / 1.256            3.118 / 1.288
budget reference             2.829 / 1.199             2.835 / 1.195            2.968 / 1.226
============================ ========================= ======================== ================

On sign-off's wires the partition's registers clock 0.07 to 0.20 ns later
at slow than on the flow's old ones (+0.137 ns on average), each by its
own amount. A trial partition that passed the old check but for 6 rows at
slow was 72 rows off at slow and 190 at fast on sign-off's extraction.

The power script's agreement with sign-off on release 3.0's virus run
moved from +0.63% (``u_part0``, whole run) and +0.64% (block) on the kit's
Liberty to -0.65% and -0.21% on the platform's (70.95 against 71.42 mW,
352.56 against 353.30 mW; ``make virus-power`` on 3.0's layouts).

Partition clock
---------------

Trials on sign-off's wires, each a full partition build at 4 threads with
sign-off's power over the locked window (``signoff run --only power``):

================================================= ======================== =================== ======================== ===========
ECO stage                                         rows beyond, slow / fast finish setup / hold flops' mean, slow / fast u_part1, mW
================================================= ======================== =================== ======================== ===========
pins aligned, 4 passes (0.03, 0.03, 0.035, 0.035) 10 / 55                  +0.150 / +0.103     +0.031 / +0.029          81.514
pins aligned, 3 passes                            20 / 59                  +0.147 / +0.103                              81.515
pins aligned, 2 passes                            67 / 65                  +0.153 / +0.103     +0.028 / +0.028          81.449
pins aligned, 1 pass                              65 / 76                  +0.096 / +0.095     +0.026 / +0.027          81.393
4 passes, repair setup margin 0.10 ns             107 / 104                                                             81.775
2 levels up only, margin 0.10 ns                  166 / 117                                                             81.708
no clock alignment                                430 / 47                 +0.004 / +0.104     +0.092 / +0.010          80.955
flops' mean and root delay only (release)         129 / 94                 +0.070 / +0.102     +0.012 / +0.015          81.162
================================================= ======================== =================== ======================== ===========

Aligning the pins costs 0.23 to 0.61 mW on these wires, against 0.11 mW
on the flow's old ones (81.215 mW for 6 and 0 rows there). Most of it is
in the tree: 29 more split buffers (+0.15 mW) and larger tree buffers
(+0.10 mW) to bring late pins earlier. The tree that the tree stage
builds on the placement's estimate comes out 0.05 ns later at slow on
sign-off's wires than release 3.0's did, and its fast corner scales
otherwise, so no single root delay meets both and the pins must be moved
one by one. Leaf clusters of 100 um (lever 7 of the power recovery) made
the tree 0.10 ns late after routing, and removing the root delay left it
late at fast after alignment, so that trial was stopped. Only the
configuration that holds the flops' mean and leaves the pins to the tree
stage meets the partition's target of 81.27 mW, so the release takes it
and the partition's pins stay a listed miss after these attempts.

Block clock
-----------

The block was built on a trial partition's views. Rows from the third on
are on sign-off's wires.

=========================================================== ======================== ===================== =================== ======== ============
tree stage and ECO                                          rows beyond, slow / fast clk mean, slow / fast finish setup / hold overflow top region %
=========================================================== ======================== ===================== =================== ======== ============
release 3.1's flow, new partition views, old wires          176 / 141                                      +0.049 / +0.097     155      70.39
partitions' branch and root chain, 1 pass, 50 um, old wires 6 / 0                                          +0.106 / +0.095     160      70.23
same, 70 um leaves, hold margin 0.08 ns                     72 / 37                  +0.149 / +0.103       +0.122 / +0.109     91
root chain cut on extracted wires, 2 passes                 40 / 12                  +0.026 / +0.050       +0.105 / +0.129     91       70.02
same, 100 um leaves (release)                               57 / 19                  +0.045 / +0.059       +0.104 / +0.114     125      69.80
=========================================================== ======================== ===================== =================== ======== ============

The tree builder had balanced the top's flops against the partitions'
clock pins, which carry the partitions' insertion, so the whole tree came
0.75 ns late. The partitions' pins now hang on a branch of their own from
the port, the top's tree gets a chain of buffers at its root, and the ECO
stage cuts that chain on the extracted wires. Without the partitions' pins
the builder balances the top's own tree to its skew bound with small
leaves, which put the top region over 70%, so the leaves are clustered at
100 um, at the cost of overflow (125 tracks against 98). The register
port's clock ``reg_clk`` has no root delay and stays about 0.06 ns late.

Flat timing in every mode
-------------------------

In ``shift`` the timer held the outer partitions' relay gates closed,
because their enable is a constant 0 at the block's edge and the timer
does not read a gate's test enable. The flat-timing script now takes such
a gate's enable as 1 where the mode leaves ``scan_en`` free (151 gates in
``shift``: 2 relay gates and 149 spare gates), and fails on any register
that no clock reaches unless an entry names it with its modes and reason
(the 298 spare flops in ``func`` and ``bist``). A case that keeps one
spare gate closed in ``shift`` is refused. On release 3.1's layouts every
mode then passed with the relay stages timed (setup +17.12 ns, hold
+0.114 ns at worst).

Gate proofs
-----------

Stating each bounded block gate proof's depth against its bound showed
that the configuration registers' bound (40 solver steps, 19 clock edges)
passed a copy whose range gate ignores the count's saturation, 65,536
edges deep (design review row 91). Every block gate proof is now a
k-induction over the outputs and the state that both units bring out
(configuration registers 69 s, command stream under 1 s at 256 cycles a
pixel, reducer 9 s, delay generator 21 s), with every early and late copy
still refused (``make top-gates``, 4 min 15 s).

Sign-off of record
------------------

A clean clone of ``4dc3b2c`` beside the lock, ``make signoff`` (build
``/var/cache`` link, 4 layout threads, 8 sign-off jobs):

::

    LOCK PASS
    SIGNOFF PASS upam_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS upam_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    figures: power_mw=81.162 period_ns=6.25 setup_slack_ns=0.074333 hold_slack_ns=0.10173 (partition)
    figures: power_mw=394.92 period_ns=6.25 setup_slack_ns=0.16319 hold_slack_ns=0.12352 (block)
    PASS flat func  slow setup WNS    0.074 TNS      0.000 hold WNS    0.280 TNS      0.000
    PASS flat func  fast setup WNS    2.035 TNS      0.000 hold WNS    0.102 TNS      0.000
    PASS flat shift slow setup WNS    4.523 TNS      0.000 hold WNS    0.280 TNS      0.000
    PASS flat shift fast setup WNS    5.618 TNS      0.000 hold WNS    0.102 TNS      0.000
    PASS flat bist  slow setup WNS    0.074 TNS      0.000 hold WNS    0.280 TNS      0.000
    PASS flat bist  fast setup WNS    2.035 TNS      0.000 hold WNS    0.102 TNS      0.000
    FAIL clock check upam_part slow: 129 rows differ from the reference by more than 0.05 ns or are not in both tables
    FAIL clock check upam_part fast: 94 rows differ from the reference by more than 0.05 ns or are not in both tables
    FAIL clock check upam_top slow: 59 rows differ from the reference by more than 0.05 ns or are not in both tables
    FAIL clock check upam_top fast: 15 rows differ from the reference by more than 0.05 ns or are not in both tables
    FAIL utilization top_region 70.17%

Both levels pass sign-off with both power goals met. The partition's worst
setup path is strip B's bank 1 read (+0.074 ns, every copy), whose clock
pin leads its registers by only 0.046 ns where the other banks lead by
0.15 to 0.25 ns: with the ECO stage no longer aligning the macro pins, the
tree stage's placement estimate left that pin late. Hold is +0.102 ns in
a partition and +0.124 ns at the block, above release 3.0's. The clock
check and the top region's utilization fail (below).

Clock arrivals
--------------

================================ =============== =============== ===============
on sign-off's files, slow / fast release 3.0     release 3.2     difference
================================ =============== =============== ===============
partition flops' mean            2.243 / 0.949   2.255 / 0.964   +0.012 / +0.015
block budget reference           2.968 / 1.226   3.009 / 1.272   +0.041 / +0.046
``reg_clk`` registers            0.265 / 0.113   0.320 / 0.134   +0.055 / +0.021
================================ =============== =============== ===============

The means and the budget reference are within 0.05 ns, but single
registers are not: 129 and 94 of the partition's 510 rows and 59 and 15 of
the block's 176. The partition's worst are strip A bank 0's clock pin
(0.168 ns early at slow), the relay's status outputs (0.158 ns early) and
half 0 of the AFE input registers (0.119 ns late at fast); the block's the
readout's map data (0.087 ns late at slow) and ``reg_clk``, which has no
root delay. The full latency table is in ``doc/integration.rst``.

Power
-----

Typical corner, ``func``, virus run, sign-off's power and IR checks on the
layouts of the release (``make power-measures``). Drop is VDD and VSS at
the measure's own power.

================= ====== ====== ====== ====== ====== ====================
measure, mW       2.1    3.0    3.1    3.2    target 3.2 drop VDD, VSS, %
================= ====== ====== ====== ====== ====== ====================
partition, 1, map 81.37  87.09  81.09  81.16  81.27  0.878, 0.832
partition, 0, map 80.68  86.32  79.19  79.20         0.860, 0.814
partition, 1, run 67.47  71.99  65.92  66.02         0.735, 0.693
partition, 0, run 66.95  71.42  64.37  64.41         0.720, 0.679
block, 1, map     397.77 424.67 393.59 394.92 397.07 0.507, 0.510
block, 1, run     334.31 355.58 323.72 325.13        0.438, 0.445
block's own, map  72.28  76.31  69.25  70.27  71.99
================= ====== ====== ====== ====== ====== ====================

Class split during the map on the inner copy (clock network, sequential,
combinational, macro):

================ ===== ===== ===== ===== =====
mW               clock flops logic banks all
================ ===== ===== ===== ===== =====
partition, 3.0   9.42  30.96 15.17 31.54 87.09
partition, 3.1   8.00  26.09 15.45 31.54 81.09
partition, 3.2   8.26  26.04 15.32 31.54 81.16
block's own, 3.0 12.88 47.55 15.85 0.03  76.31
block's own, 3.1 12.15 41.24 15.83 0.03  69.25
block's own, 3.2 12.85 41.20 16.18 0.03  70.27
================ ===== ===== ===== ===== =====

The partition's clock network costs 0.26 mW more than release 3.1's, from
the tree stage's alignment buffers, and the block's own cells 1.02 mW more,
most of it in the tree built without the partitions' pins and in the
repair on sign-off's wires. Both stay under their targets. The outer copy
at the outer pair's tap drops 0.82% and 0.78%. At 1.15 times the map's
power the two levels add to 19.1 mV on VDD and 18.5 mV on VSS, against
24 mV (release 3.1: 18.6 and 18.2 mV). The drop maps of the inner copy's
map window are ``doc/images/ir_map_*.png``.

The workload (a 512-pixel map at 4 lanes), by the project's own script
(``make workload-power`` on the release's layouts and sign-off's typical
wires, inner copy ``u_part1``): 73.07 mW in a partition and 354.17 mW over
the block during its map (release 3.1: 73.95 and 358.08), 42.47 and
188.64 mW in the capture, and 18.54 and 92.06 mW with the clock running
and nothing to do. Over a burst period at 800 Hz a partition averages
54.36 mW and the block 264.20 mW, against release 3.1's 54.91 and 266.39
and release 3.0's 61.78 and 304.01 mW.

Checks
------

* Bench: 12 of 12 at 4 lanes in sign-off, and at 2 lanes with ``make
  bench LANES=2`` (commit ``3214fce``, whose RTL is the release's).
* Port comparisons and gate proofs (``make part-gates``, ``make
  top-gates`` in the release run): every port of the four partitions and of
  the block equal to release 3.0's RTL in all 12 runs, the five partition
  proofs and the four block inductions passing, every early and late copy
  refused.
* Mutants and coverage: partition 93.3% and 85% caught, block 93.3% and
  95%, lines and branches 100% at both levels.
* On the final netlists: the scan shift through all 4 and 24 chains, no
  control output unknown after reset at either level, both netlists
  EQUIVALENT to the RTL with the fault case refused, and the register-file
  proofs.
* Skew 0.435 / 0.235 ns in a partition and 0.584 / 0.287 ns over the block
  at slow / fast. Utilization: partition 65.10%, top region 70.17%
  (fails). Global-route overflow 911 tracks in the partition and 220 at the
  block, detailed routing clean.
* ``make release`` in the same clone: SIGNOFF PASS at both levels (30 and
  31 checks, every recorded figure compared). ``make handoff``: READBACK
  PASS, 10 steps.
* ``make signoff`` took 98 min and ended with the clock check and the
  utilization check failing, both in ``signoff/pending``. ``.ci/run`` with
  an empty ``HOME`` passed in a clean clone of ``4dc3b2c`` in 1,571 s.

What is open
------------

* The clock check at both levels (above). After the attempts recorded
  here, three different ways at the partition (aligning the pins in the
  ECO stage in one to four passes, larger leaf clusters with a root delay
  cut on extracted wires, holding only the mean) and three at the block
  (the partitions' branch with a root chain, the chain cut on extracted
  wires with two passes, larger leaves), each within the power targets or
  not, it stays in ``signoff/pending`` with the figures above.
* The partition's setup is +0.074 ns against the +0.10 ns that the release
  keeps, on strip B's bank 1 read.
* The top region is at 70.17% against the floorplan check's 70%, and the
  block's global route overflows by 220 tracks against release 3.1's 98.
* The repair's setup margin of 0.15 ns in a partition is kept from release
  3.1 and is larger than its recorded cause now needs (design review row
  96).
* Flat timing's opened gates in ``shift`` also pass the capture edge,
  which silicon's closed gates do not, so those paths are timed
  pessimistically. The script finds the gates by their pin names.
* No copy in the block's proofs checks that the induction still reaches
  the range count's saturation; the configuration registers' and the
  reducer's proofs run at 4 lanes only.

