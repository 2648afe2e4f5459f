Release 3.1: the 160 MHz block inside release 2.1's map power
=============================================================

Release 3.1 is release 3.0 with clock gates on registers that take no data
during a map or load only with a valid, and one gate on each spare
cluster's flops. Its function, outline, pins and scan chains are release
3.0's. This run records the clean sign-off of commit ``b0a095b``, the
power on the locked measure (inner copy ``u_part1``, the virus run's map
window), the clock arrivals against release 3.0's, and the levers that
were tried and left out.

What changed
------------

Partition (``rtl/part``), 21 gates, no flop added:

========================================= ====== ===== ================================================ ============
group                                     gates  flops enable                                           map duty
========================================= ====== ===== ================================================ ============
AFE input, RF data pins, packer count     8      376   strip's capture state (arm, armed,               0
                                                       capturing, pending) or reset
BIST pins, engine, controller, target     5      92    BIST start, busy, a cycle after, or reset        0
partial-sum output, both relay stages     3      300   ``load``, ``relay_in_valid``, ``relay_valid``    0.498
relay and control command stages          4      110   the valid each stage carries                     0.066
status register                           1      8     capture or BIST state, a cycle after             0
========================================= ====== ===== ================================================ ============

Block (``rtl/top``), 37 gates, no flop added (commit ``adf1b35`` says 29,
which counted a generate loop's gates once): the reducer's four edge
stages, inner sum, inner delay and beam (7 gates, 716 flops, each on its
stream's valid, duty 0.496), the command stream (4 gates, 74 flops, on its
next valids, 0.066), the delay generator's sequence, position, magnitude,
radicand, nine root stages, output and pixel coordinates (16 gates, 468
flops, on ``start``, ``fetch``, the stage valids and the pixel and row
starts, 0.128), and the configuration registers and range count on their
write enables (10 gates, 153 flops, the load multiplexers given back).

Spare clusters: one ``sg13g2_slgcp_1`` in each (27 in a partition, 41 at the
block), ``GATE`` tied low, ``SCE`` on ``scan_en``, driving the cluster's two
flops. A metal-only ECO that uses a spare flop moves ``GATE`` to the
cluster's tie-high and is charged the flops' clock power.

Clock tree stage: the tree is built again from release 3.0's kind of cells
where the builder picks others (it made the gated partition's tree of
inverters), a buffer at the root brings the flop mean to release 3.0's, and
leaf sizing and delay buffers move each port register and macro clock pin
toward release 3.0's arrival on the placement's estimate. ``make
clock-check`` compares each routed level with release 3.0's tables in
``flow/clock_targets``.

Sign-off of record
------------------

A clean clone of ``b0a095b`` beside the lock, ``make signoff`` (build
``/var/cache`` link, 4 layout threads, 8 sign-off jobs):

::

    LOCK PASS
    SIGNOFF PASS upam_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS upam_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    figures: power_mw=81.085 (partition, u_part1, map window), 393.59 (block)
    PASS flat func  slow setup WNS    0.099 TNS      0.000 hold WNS    0.249 TNS      0.000
    FAIL flat shift slow setup WNS    4.577 TNS      0.000 hold WNS    0.249 TNS      0.000: check_setup: Warning: There are 400 unconstrained endpoints.
    FAIL clock check upam_part slow: 260 rows differ from the reference by more than 0.05 ns or are not in both tables
    FAIL clock check upam_top slow: 176 rows differ from the reference by more than 0.05 ns or are not in both tables

Power
-----

Typical corner, ``func``, virus run, sign-off's power and IR checks on the
layouts of ``b0a095b`` (``make power-measures``). Drop is VDD and VSS at the
measure's own power.

=================== ========= ========= ========= =========== ===========================
measure, mW         2.1       3.0       3.1       3.1 target  3.1 drop VDD, VSS, %
=================== ========= ========= ========= =========== ===========================
partition, 1, map   81.37     87.09     81.09     81.27       0.840, 0.815
partition, 0, map   80.68     86.32     79.19                 0.828, 0.799
partition, 1, run   67.47     71.99     65.92                 0.701, 0.678
partition, 0, run   66.95     71.42     64.37                 0.691, 0.664
block, 1, map       397.77    424.67    393.59    397.07      0.507, 0.502
block, 1, run       334.31    355.58    323.72                0.432, 0.427
block's own, map    72.28     76.31     69.25     71.99
=================== ========= ========= ========= =========== ===========================

Class split during the map on the inner copy (clock network, sequential,
combinational, macro):

================== ======= ======= ======= ======= =======
mW                 clock   flops   logic   banks   all
================== ======= ======= ======= ======= =======
partition, 2.1     8.40    29.02   14.38   29.58   81.37
partition, 3.0     9.42    30.96   15.17   31.54   87.09
partition, 3.1     8.00    26.09   15.45   31.54   81.09
block's own, 3.0   12.88   47.55   15.85   0.03    76.31
block's own, 3.1   12.15   41.24   15.83   0.03    69.25
================== ======= ======= ======= ======= =======

The gated flops give most of it (4.87 mW in a partition, 6.31 mW in the
block's own cells), and the partition's tree 1.42 mW, since fewer flops
hang on the free clock. The logic rose by 0.28 mW in a partition, from the
gates' enables and the alignment buffers. The outer copy, at the outer
pair's tap, drops 0.78% and 0.77%. At 1.15 times the map's power the two
levels add to 18.6 mV on VDD and 18.2 mV on VSS, against 24 mV and release
3.0's 20.9 mV. The drop maps of the inner copy's map window are
``doc/images/ir_map_*.png``.

The workload (a 512-pixel map at 4 lanes), by the project's own script
(``make workload-power`` on the release's layouts and sign-off's typical
wires, inner copy ``u_part1``): 73.95 mW in a partition and 358.08 mW over
the block during its map (release 3.0: 80.12 and 392.08), 42.28 and 187.16
mW in the capture, and 18.46 and 91.02 mW with the clock running and
nothing to do (26.69 and 135.66). Over a burst period at 800 Hz a partition
averages 54.91 mW and the block 266.39 mW, against release 3.0's 61.78 and
304.01 mW (55.34 and 268.11 counting the bench's capture rate for all
25.6 us).


Clock arrivals
--------------

``make clock-check`` on the release's layouts, against release 3.0's
tables, fails at both levels:

============== ============ ============ =============== ===============
level, corner  rows beyond  flops' mean  worst port reg. budget ref.
============== ============ ============ =============== ===============
partition slow 260 of 510   +0.060       +0.165 (AFE)
partition fast 65 of 510    +0.033       +0.091 (AFE)
block slow     176 of 176   +0.266       +0.219          +0.242
block fast     92 of 176    +0.128       +0.095          +0.115
============== ============ ============ =============== ===============

In the partition the registers behind new gates (the AFE input, the relay
and command stages, the partial-sum output) clock late, because the tree
builder balances each gate's branch onto the tree's mean while release
3.0's port registers sat below it, and it placed one AFE gate 580 um from
its flops at the far end of the input band. The tree stage can add delay to
an early pin but has nothing for a late one. The block's tree is late as a
whole: its root delay, sized on the placement's estimate, and the later
partition insertion (2.169 ns in the partition's own view against 2.115)
add up to 0.24 ns at the budget reference. Sign-off's own clock checks
(skew at the port registers, slew, latency) pass at both levels. The
latency table against release 3.0's is in ``doc/integration.rst``.

Commit ``b694f0b`` after the release takes the working copy described
below into the partition's tree stage. Rebuilt from it (a scratch build,
no sign-off run), both levels route clean (partition setup +0.150 ns,
hold +0.104 ns, block +0.102 and +0.094 ns at the router's finish), the
partition's clock check has 14 and 3 rows beyond 0.05 ns, by 0.017 ns or
less, the block's 75 and 10, the budget reference is 2.887 and 1.241 ns,
and a partition draws 81.254 mW over the map window.


Levers tried and left out
-------------------------

All 57 block gates of the first RTL (adding the register port, readout,
probe, partition status, BIST sequencer and the map banks' address, data
and BIST pins to the groups above) with the spare gates gave an
integration build whose block missed setup by 2.239 ns at the router's
finish (a readout net detoured 400 um over bank 2 with a 4.5 ns slew),
overflowed by 679 tracks (release 3.0: 414), reached 70.26% in the top
region and left the register-port registers 0.16 ns late behind their
gates. The reviewer's rows 89 and 90 add two enables that come too late.
With the 37 gates above the same flow gave a block at +0.040 ns (router's
finish), 98 tracks of overflow and 393.59 mW, so the release keeps those.
Their savings in that build: the block's own cells 69.23 mW against
76.31 mW.

A working copy of the tree stage for the partition (gates of port registers
fixed at the middle of their flops while the tree is built, a late pin
taking its clock a level higher, the root delay sized at both corners and
every pin realigned on extracted wires in the ECO stage) brought the
partition's clock check to 14 rows off at slow and 3 at fast, each by
0.017 ns or less beyond the tolerance, at setup +0.150 ns and hold
+0.104 ns (router's finish) and 81.254 mW. It did not land: it raised the
partition's power to within 0.016 mW of its target, and the block had not
been rebuilt on it in time for this release.

A working copy of the block's flow on the first RTL with all 57 block
gates showed the causes of that build's setup miss and overflow: the placer
read wires across a map bank as straight while below TopMetal1 they must
go round it, so the shifter into the map update and a third of the
readout's registers landed across bank 2 and were routed up to 1.2 mm
round it. Global placement with the banks closed on TopMetal1, the bank
registers held under their banks' pins, trees rebuilt until they were
no more than 0.1 ns late with late groups moved up the tree, and up to
five repair rounds on extracted wires gave +0.119 ns at the router's
finish, 401 tracks of overflow, 57 and 2 clock-check rows beyond 0.05 ns
and a budget reference within 0.008 ns of release 3.0's. Its power was not
measured and it did not land. Its overflow ranged from 448 to 999 tracks
over three placer seeds, so it is a direction, not a result.

Checks
------

* Bench: 12 of 12 at 4 lanes in sign-off, and at 2 lanes with ``make
  bench LANES=2`` on the release RTL.
* Port comparison with release 3.0's RTL: every output of the four
  partitions in every cycle of the 12 runs at 4 and 2 lanes (the command
  fields in cycles with ``cmd_out_valid``), and every block output at every
  ``clk`` and ``reg_clk`` edge at 4 lanes, with their bad inputs refused
  (``make part-gates``, ``make top-gates``).
* Proofs: five partition groups (capture, BIST, status, sum path,
  command) by ``abc pdr`` against release 3.0's units, and four block groups
  (configuration by BMC over 20 cycles, delay generator by induction,
  command stream over 32, reducer over 12), each with its early and late
  copies refused, and copies with the two mutants that the bench left
  alive refused as well. The partition's sum-path proof assumes resets of
  at least 3 cycles (the specification gives 32).
* Mutants and coverage: partition 93.3% and 85% caught, block 93.3% and
  95%, lines and branches 100% at both levels.
* Equivalence, scan shift through every chain and the four-state reset
  check on the final netlists: both netlists EQUIVALENT to the RTL with
  the fault case refused, the scan shift through all 4 and 24 chains, and
  no control output unknown after reset at either level.
* Skew 0.465 / 0.184 ns in a partition and 0.527 / 0.194 ns over the block
  at slow / fast. Utilization: partition 65.04%, top region 69.94%.
  Global-route overflow 962 tracks in the partition and 98 at the block.


What is open
------------

* The clock arrivals (above). ``signoff/pending`` lists the clock check.
* Flat timing in ``shift``: the outer partitions' relay stages (400 end
  points) are unconstrained, since the timer blocks their gate, whose
  enable is tied low there and whose test enable ``scan_en`` is free. Each
  level's own sign-off times them. ``signoff/pending`` lists it.
* The partition's hold at fast, +0.0827 ns on strip A's bank 0 address
  pin, is 7 ps under release 3.0's +0.090 ns, and the block's setup at
  slow, +0.099 ns on the map update, 1 ps under the +0.10 ns that release
  3.1 keeps.
* The block's register port, readout, probe, status, BIST sequencer and
  map-bank pin gates were left out (above).
