Release 3.3: the register port reset synchronized in clk
=========================================================

Release 3.3 is release 3.2 with the register port reset mended. Until
release 3.2 the clk synchronizer of ``reg_rst_n`` had the pin as its
asynchronous clear, so the pending access fell as soon as the pin did.
That access drives, through logic and unregistered, the write enables and
clock gates of registers that this reset keeps (configuration words, the
command starts, the sticky status bits, the read data, the delay
generator's element reads and the acknowledge). A fall just before the
``clk`` edge that performs an access let each of those loads decide on its
own (design review row 97). This run records the mend, the review that
followed it, the timing simulation that shows the fault and its absence,
the rebuilt block and its sign-off.

The mend
--------

The clk synchronizer now takes ``reg_rst_n`` as data with no clear, as the
core reset's does (``ea5cf73``). The review of that change timed release
3.2's routed top with the timer's clear-to-output arcs turned on, which
static timing leaves off, and found the pending access's remaining
asynchronous clear, now driven from the synchronizer's output, with no
checked margin to its loads: six read-data bits at -0.22 ns at slow, the
delay generator's element registers at +0.55 ns, the words' gate enables
at +1.26 ns and the acknowledge at +1.60 ns (row 98). The pending access is
therefore cleared synchronously (``43f6ed0``), so the reset acts at the
third ``clk`` edge that samples it low and every path from the pending
access is an ordinary ``clk`` path. The interface now requires ``clk`` to
run while either reset is asserted, with 3 ``clk`` cycles beside the 4
``reg_clk`` cycles (row 99). The ``reg_clk`` side, 37 registers that feed
only each other and the ports, is cleared asynchronously as before.

Turning the clear arcs on in the project's flat timing was tried on
release 3.2's layouts and not kept: it also times the reset's assertion
through the ``reg_clk`` registers' clears to ``reg_ack`` and ``reg_rdata``
as port-to-port paths against the 6.25 ns bound (-6.71 ns to
``scan_out[23]``, -5.40 ns to ``reg_rdata[14]``), which are not paths of
the design. In its place, the rebuilt block's final netlist was read once
for the drivers of every register's ``RESET_B``: 8,258 are tied high, 35
(the ``reg_clk`` handshake) take the synchronized register port reset and
2 (its synchronizer) the pin, so no ``clk`` register has an asynchronous
clear left. That reading is a one-off script, not a project check.

Both changes pass the locked bench in all 12 runs at 4 and 2 lanes, and
the ports of the block equal release 3.0's RTL in all 12 runs
(``make port-compare``).

Timing simulation
-----------------

``make reset-timing`` writes each level's final netlist and an SDF at slow
and fast from its final layout and extraction, and simulates the whole
block, the four partitions with their own SDF. After a calibration write
finds the ``clk`` edge that performs an access, each trial writes
``GRID_STEP`` or a ``COMMAND`` clear with ``reg_rst_n`` falling at one
offset from that edge, 20 ps apart from -12.5 to +6.25 ns (938 offsets,
two trials each), with the host holding ``reg_req`` through the reset as
the interface allows. A trial fails when ``GRID_STEP`` does not read back
the value written, when no clear runs after its acknowledge or a clear is
refused, when ``reg_ack`` or ``reg_rdata`` is unknown, or when a timing
check is missed on any register but a synchronizer's first stage or a
``reg_clk`` register that the reset is holding in clear.

============================================ ===== ================ ============================================================
layouts                                      corner offsets failing what failed
============================================ ===== ================ ============================================================
release 3.2 (``c16ecaf``)                    slow  63 of 938        -0.62 to -0.52 ns: setup on the acknowledge; -0.50 to +0.46 ns:
                                                                    write acknowledged but dropped (``GRID_STEP`` keeps its old
                                                                    value, no clear after its acknowledge), setup on the access
                                                                    fields, the clear start and ``GRID_STEP``'s gate latch
release 3.2 (``c16ecaf``)                    fast  25 of 938        the same between -0.14 and +0.28 ns
release 3.3 trial (``2894364``)              slow  0 of 938
release 3.3 trial (``2894364``)              fast  0 of 938
old wiring put back in ``2894364``'s netlist slow  101 of 938       clear performed twice and the repeat refused (``STATUS``
                                                                    0x408, then 0x400) at 83 offsets; setup on ``GRID_STEP``'s
                                                                    gate, the clear start, the access fields and the acknowledge
release 3.3 (``1b995d2``)                    slow  0 of 938
release 3.3 (``1b995d2``)                    fast  0 of 938
============================================ ===== ================ ============================================================

A sweep takes about 5 minutes a corner in four runs of one thread side by
side. The simulator does not model metastability, so a missed check is
reported and each register takes the old or the new value. Only one phase
of ``reg_clk`` against ``clk`` is tested, and only the enables of a
``GRID_STEP`` write and a clear are stepped, though a missed check anywhere
in the block fails the trial. Checks missed while the netlist starts from
unknown values, before the sweep, are not counted (2,104 at slow, 916 at
fast). The release of the reset is always placed away from the clocks'
edges and is not under test.

Rebuilding the block
--------------------

The first rebuild with the mend (``2894364``) passed sign-off's timing but
failed its clock check: 8 clock pins at 155.86 ps at typical against
150 ps, all on one leaf buffer (``sg13g2_buf_1`` driving eight readout
registers, 0.250 ns at slow). The ECO stage's slew repair walks the tree
from the port through buffers and clock gates only, and the block's tree
starts with four levels of inverters, so it had never reached a leaf of
the block (``clk: 1 clock buffers sized``, in the root's chain). Release
3.2 passed by chance: its worst clock pin was under 150 ps.

Two trials walked every limit through the inverters (``a388544``, then
with the block's limits at 0.20 ns, ``4a7db10``). They sized 27 and 7
clock buffers, the second also moved other pins since the alignment reads
the same limit, and in both the ECO's detailed route over map bank 2
stopped (52 and 40 violations) and extraction was refused. The block's
alignment and its two limits are therefore again those of ``2894364``,
whose ECO routed clean, and a walk of its own through the inverters then
sizes only the nets over 0.20 ns at slow (``4e9151c``). Slews on the
block's tree are 1.55 times as long at slow as at typical (0.2416 against
0.1559 ns on that leaf), so 0.20 ns is about 129 ps at typical, and on
``2894364``'s layout only that leaf was above it, but the walk sized 7
buffers at the first pass, where more nets were over it, and the route
stopped at 33 violations. After these three attempts the flow is again
that of ``2894364`` (``1b995d2``), and the leaf stays a listed miss. The partition sets no
such limit and its tree has no inverters, so its ECO is unchanged. The
same blindness to inverters remains in the two first limits and in the
count of a buffer's sinks that the ECO's pin moves use, which at the block
concerns only the root's chain above the inverters.

Sign-off of record
------------------

A clone of ``1b995d2`` beside the lock, whose layouts were rebuilt from its
synthesis after the trials above (build ``/var/cache`` link, 4 layout
threads, 8 sign-off jobs). The partition's DEF is the same, byte for byte,
as the one signed off in the run at ``2894364``.

::

    LOCK PASS
    SIGNOFF PASS upam_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: power_mw=81.162 period_ns=6.25 setup_slack_ns=0.074333 hold_slack_ns=0.10173 (partition)
    FAIL  clocks       21 of 24 items passed
            fail slew/func/typ_1p20V_25C: 155.86 ps (at most 150), u_readout.readout_busy$_SDFFE_PP0P_/CLK; 8 of 8213 pins over
    SIGNOFF FAIL upam_top (not signed off): 29 passed; failed: clocks; not applicable: frozen, rebuilt, faults, record
    figures: power_mw=394.47 period_ns=6.25 setup_slack_ns=0.13253 hold_slack_ns=0.1276 (block)
    PASS  ir           drop/VDD 0.5215 % (at most 0.7), drop/VSS 0.53625 % (at most 0.7)

The partition is release 3.2's (81.162 mW, +0.074 / +0.102 ns). The block
passes every check but ``clocks`` (394.47 mW, setup +0.133 ns, hold
+0.128 ns). Its global route overflows by 1,180 tracks against release
3.2's 220 (240 gcell edges short, nearly all in the channel between the
two southern map banks, ``doc/images/congestion_upam_top.png``), and
detailed routing is clean. The top region is at 70.32% (70.17% at
release 3.2). Both come from the resynthesized top, whose placement moved
with it.

The project's own checks on the same layouts (``make`` in the same clone,
one target after the other, the sign-off of the block running beside the
first ones):

::

    PASS flat func  slow setup WNS    0.074 TNS      0.000 hold WNS    0.280 TNS      0.000
    PASS flat func  fast setup WNS    2.123 TNS      0.000 hold WNS    0.102 TNS      0.000
    PASS flat shift slow setup WNS    4.843 TNS      0.000 hold WNS    0.280 TNS      0.000
    PASS flat shift fast setup WNS    5.724 TNS      0.000 hold WNS    0.102 TNS      0.000
    PASS flat bist  slow setup WNS    0.074 TNS      0.000 hold WNS    0.280 TNS      0.000
    PASS flat bist  fast setup WNS    2.123 TNS      0.000 hold WNS    0.102 TNS      0.000
    FAIL skew upam_top slow: clk upam_top: 1.182 ns against 0.800 ns
    PASS skew upam_top fast (0.414 ns)
    FAIL clock check upam_part slow: 129 rows differ from the reference by more than 0.05 ns
    FAIL clock check upam_part fast: 94 rows
    FAIL clock check upam_top slow: 31 rows (worst +0.064 ns, reg_rdata[9] on reg_clk)
    FAIL clock check upam_top fast: 3 rows
    FAIL utilization top_region 70.32%
    REG RESET TIMING PASS (slow and fast, 0 of 938 offsets failing); reset timing case: failed as it should
    SCAN SHIFT PASS: 4 chains, 3820 cycles; SCAN SHIFT PASS: 24 chains, 4736 cycles
    RESET X PASS (both levels); every faulty copy failed as it should
    Verdict: EQUIVALENT (exit 0), both levels; the fault case NOT-EQUIVALENT

The pins, TopMetal2, spare clusters, scan nets, drop maps and the router's
violations (none) pass at both levels, and the gate proofs, port
comparisons and register-file proofs (``make part-gates top-gates
formal``) pass on the same RTL in the working clone. The block's clock
spread is new: the map banks' pin registers clock up to 3.87 ns at slow
against the top's mean of 2.91 ns, in the channel where the global route
overflows, while the fast corner spreads 0.414 ns. It was found here and
not yet worked on. The reset check's faulty-copy generator had to follow
an inverter pair that the repair put between ``map_valid``'s register and
its output buffer (``289faa3``), and then refused its copy as before.
Sign-off's mutants left a survivor in the ``reg_clk`` synchronizer of the
register port reset (its first stage stuck at 1), which no test catches
yet.

Not run for release 3.3: ``make release`` (the block's ``clocks`` item is
open), ``make handoff``, ``make power-measures`` and ``make
workload-power``. The partition's figures on those measures are release
3.2's, since its layout is the same. The block's whole-run, outer-copy and
workload figures were not measured again.
