Release 3.4: the block's clock slews repaired on the routed database
====================================================================

Release 3.4 is release 3.3 with one more layout stage. Release 3.3's block
failed sign-off's ``clocks`` check on one leaf buffer (155.86 ps at
typical against 150 ps at 8 clock pins), and its clock spread at slow was
1.182 ns against the 0.8 ns target. This run records the cause of both,
a trial on the tree stage that was not kept, the stage that repairs them
after the ECO, and the sign-off of the rebuilt block.

Cause
-----

Release 3.3's routed block was read with its final netlist and wires. At
typical only the eight registers of ``clkbuf_leaf_61_clk`` have a clock
slew over 100 ps (160.9 ps on the flow's nominal wires), and at slow the
latest 48 registers are the pin registers of map banks 0 and 1, clocked at
3.89 to 4.00 ns against the top region's mean of 2.91 ns. Those 48 hang on
six leaves under one branch buffer:

::

    clkbuf_leaf_100_clk  sg13g2_buf_4   out 3.991 ns  slew 0.121 ns  fanout 9
    clkbuf_7_2__f_clk    sg13g2_buf_1   out 3.521 ns  slew 0.799 ns  fanout 8
    clkbuf_6_1__f_clk    sg13g2_buf_16  out 2.792 ns  slew 0.132 ns  fanout 9

Both buffers were already ``sg13g2_buf_1`` when the tree stage ended. The
tree stage aligns port registers and macro clock pins with release 3.0's
arrivals by sizing the drivers of their leaf nets and the level above, for
arrival alone. On the placement's estimate right after the tree builder
only 3 clock nets were over 0.165 ns at slow. After the alignment, 17 leaf
nets were at 0.20 to 0.235 ns (``sg13g2_buf_1`` on eight or nine flops) and
``clkbuf_7_2__f_clk`` at 0.62 ns. The ECO stage's slew repair walks the
tree from the port through buffers and clock gates only, and the block's
tree starts with four levels of inverters, so it never reached them (run
18). The ECO's alignment, which keeps its sizes under the slew limit, did
size most of those leaves up to ``sg13g2_buf_2`` where their registers
were off their targets, but not ``clkbuf_leaf_61_clk``, whose registers
were on target, in the channel under map bank 1 where global routing
overflows, and not ``clkbuf_7_2__f_clk``, which drives no target pin.

A tree stage that keeps to a slew limit (not kept)
--------------------------------------------------

The first trial gave the tree stage a limit of 0.165 ns at slow on the
estimate, through the inverters, once after the tree was built and again
after the alignment, and held the alignment's sizing to it. Every clock net
of the block came out under 0.165 ns. The new tree routed clean, but the
route stage's setup was -2.277 ns on the flow's wires against release
3.3's -1.693 ns, and the ECO's first pass removed the wires of 639 net
connections against release 3.3's 169. Its detailed route stopped at 68
violations on Metal5 and TopMetal1 over the north rows of map bank 2
(``an obstruction takes the tracks``), and the router named the cause:
``fewer wires over blocks (most over u_map_banks.g_bank[2].u_sram.u_macro)``.
Two more calls of the router left 61 violations, and removing every wire
and routing again from the guides had 953 left after 20 minutes. The trial
ran on uncommitted scripts and was not kept. The ECO's route over map
bank 2 closes only while the ECO changes few nets there, which is the same
limit that stopped run 18's three trials.

The stage after the ECO
-----------------------

The tree is left as release 3.3 builds it, and a last stage on the routed
database, ``eco_slew`` (``flow/eco_slew.tcl``), reads the ECO's wires as
sign-off extracts them at slow, walks each clock's tree from its port
through buffers, inverters and clock gates, and sizes the driver of every
clock net over 0.20 ns at slow to the smallest cell of its kind that keeps
the net under it. This tree's slews are 1.55 times as long at slow as at
typical, so 0.20 ns is about 129 ps at typical. Only the sized cells may
move in legalization, the nets at the sized and moved cells lose their
wires, and the router routes them again. A partition sets no such limit,
and its database passes the stage unchanged (its DEF equal, byte for
byte).

On release 3.3's ECO database (working build, 4 threads) the stage sized
three buffers, removed the wires of 6 net connections and routed them with
no violation in 37 s:

::

    clk      3 clock buffers sized for 0.200 ns at slow
    clkbuf_7_2__f_clk          sg13g2_buf_1   -> sg13g2_buf_8   0.122 ns
    clkbuf_2_0__f__01193_      sg13g2_buf_4   -> sg13g2_buf_8   0.125 ns
    clkbuf_leaf_61_clk         sg13g2_buf_1   -> sg13g2_buf_2   0.135 ns

========================================= ================ ================
figure (release 3.3's layout)             before           after the stage
========================================= ================ ================
worst clock pin slew at typical (flow)    160.9 ps         under 100 ps
``clk`` spread over the block, slow       1.182 ns         0.535 ns
``clk`` spread over the block, fast       0.414 ns         0.284 ns
latest top region register, slow          3.871 ns         3.218 ns
setup / hold on sign-off's wires (flow)   +0.103 / +0.127  +0.090 / +0.113
========================================= ================ ================

The spreads come from ``scripts/clock_skew.tcl`` on that working build's
final files and the partition of release 3.3.

The surviving mutant
--------------------

Release 3.3's mutants left one new survivor, the first stage of the
``reg_clk`` synchronizer of ``reg_rst_n`` held at 1. It releases the
handshake at the first ``reg_clk`` edge after the reset instead of the
second, which no port shows, since the interface leaves the release cycle
free. ``make formal`` now proves the two synchronizers of ``reg_rst_n`` on
``upam_reset_ctrl`` alone over 24 steps of both clocks: the handshake's
reset follows the pin low at once and rises at the second ``reg_clk``
edge that samples it high, and the ``clk`` side is the pin's value two
``clk`` edges back. The copy with the first stage held at 1 fails, and so
does the copy whose ``clk`` synchronizer is cleared by the pin, as release
3.2 wired it. The locked bench is unchanged, so sign-off's mutant score
still counts the survivor.

Sign-off of record
------------------

A clean clone of ``d036c67`` beside the lock rebuilt both levels from the
RTL (build ``/var/cache`` link, 4 layout threads, 8 sign-off jobs). The
partition's DEF is release 3.3's, byte for byte, and so is the block's up
to the ECO, whose database the stage changed exactly as on the working
build above. The block's first sign-off run failed one item only:

::

    FAIL  clocks       24 of 25 items passed
            fail pending/slew/*: nothing fails under the pending row upam_top:clocks:slew/*: remove the row

With that row and the skew row taken off ``signoff/pending`` (``6723429``,
which changes no input of any layout stage), the block was signed off
again on the same layouts:

::

    LOCK PASS
    SIGNOFF PASS upam_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: power_mw=81.162 period_ns=6.25 setup_slack_ns=0.074333 hold_slack_ns=0.10173 (partition)
    PASS  clocks       24 of 24 items passed
            slew/func/typ_1p20V_25C 97.176 ps (at most 150); 0 of 8213 pins over
    PASS  ir           drop/VDD 0.52158 % (at most 0.7), drop/VSS 0.53625 % (at most 0.7)
    SIGNOFF PASS upam_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    figures: power_mw=394.48 period_ns=6.25 setup_slack_ns=0.13242 hold_slack_ns=0.112 (block)

========================================== ==================== ====================
figure                                     release 3.3          release 3.4
========================================== ==================== ====================
``upam_top`` sign-off                      FAIL (``clocks``)    PASS (30 checks)
worst clock pin slew, typical              155.86 ps            97.18 ps
block setup / hold (sign-off)              +0.133 / +0.128 ns   +0.132 / +0.112 ns
block power, virus map                     394.47 mW            394.48 mW
``clk`` spread over the block, slow / fast 1.182 / 0.414 ns     0.535 / 0.284 ns
block rows beyond 0.05 ns, slow / fast     31 / 3               35 / 3
top region utilization                     70.32%               70.32%
block mutants, all / control               93.3% / 90%          93.3% / 95%
========================================== ==================== ====================

The block's hold fell from +0.128 to +0.112 ns, on map bank 0's inputs,
whose pin registers now launch earlier (+0.115 ns at fast in flat timing).
The four readout registers under the resized leaf now clock 0.058 to
0.062 ns before release 3.0's arrival at slow, which adds four rows to the
clock check. The outer copy of the partition draws 79.20 mW with its drop
inside the partition's share. The project's own checks on the same
layouts pass but two, both in ``signoff/pending``: the top region's
utilization (70.32%) and the clock check against release 3.0's arrivals.
Flat timing passes every mode at slow and fast (func slow +0.074 ns, fast
hold +0.102 ns), the map banks' reads keep +0.277 ns or more at slow, and
the banks' input hold is +0.115 ns or more (map bank 0 at fast). The
register port reset's timing simulation fails at 0 of 938 offsets at slow
and at fast, with its faulty copy refused, and equivalence, the scan
shift, the reset check, the gate proofs and the formal proofs pass.
``make release`` in the same clone passed at both levels (30 and 31
checks, every recorded figure compared), and ``make handoff`` built and read back the views (READBACK PASS, 10 steps).

``make power-measures`` on the same layouts gives the block 324.57 mW
over the whole virus run (release 3.2: 325.13 mW) and the partition
release 3.2's 66.02 and 64.41 mW on its inner and outer copies. ``make
workload-power`` gives 54.36 mW a partition and 263.32 mW over the block,
averaged over a burst period at 800 Hz (release 3.2: 54.36 and 264.20 mW),
353.40 mW over the block during the map and 90.95 mW idle. The tree stage still sizes leaves for arrival alone, and the last
stage repairs their slews after the ECO. The block's global route still
overflows by 1,180 tracks in the channel under map bank 1, and the ECO's
route over map bank 2 closes only while the ECO touches few nets there.
