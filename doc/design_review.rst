Design review
=============

The plan was reviewed against the requirements before design work began,
by working concrete cases through it and recomputing its budgets. Each fault
below was shown with a failing case and has been fixed in ``plan.rst`` or
``interface.rst``. No requirement was eased. Rows 1 to 10 come from the
first review, rows 11 to 13 from a second review of the plan, rows 14 to
17 from synthesis, placement, reading the RTL and the locked limits, and
rows 18 to 24 from a review of the floorplan for the 62% outline. Rows
16, 17 and 18 to 24 were fixed after design work had begun. Rows 25 to 39
come from a review of the plan's spare cells and scan ports for release
2.0, made before those layouts were built. Row 35 is answered with a
reason in the plan rather than a change. Rows 40 to 55 come from a review
of the plan of ECO 2 (release 2.1, ``map_done`` in metal), made by a
reviewer with only the requirements, the plan and the interface, after the
first layout of the change; rows 40, 52 and 55 stay open with their
reasons. Rows 56 to 59 come from a review of the plan's speed grade as
first written for 166.7 MHz (6.0 ns), which moved the grade to 160 MHz, and
rows 60 to 65 from a review of its section for 160 MHz (``Speed grade``
in ``plan.rst``) by a reviewer with only the requirements and that
section. Rows 66 to 70 come from a review of the plan of the power
recovery (release 3.1) as first written, with bounds on the whole virus run
as sign-off then measured it, and rows 71 to 85 from a review of the
section ``Power recovery`` of ``plan.rst`` by a reviewer with only the
requirements and that section. Rows 72, 76, 79 and 85 are answered with a
reason rather than a change, and the levers' rows stand until release
3.1's layouts are measured.

Testbench runs are named as in the bench (``workload``, ``virus``, ``bist``,
``reset_core``, ``reset_reg``, ``reset_both``, ``collisions``, ``align``,
``range``, ``accumulate``). "LANES = 2 build" is the second build of the
same bench with ``UPAM_LANES`` set to 2. Layout runs are named by what they
measure.

.. list-table::
   :header-rows: 1
   :widths: 3 34 8 30 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Commands reached ``u_part0`` and ``u_part3`` two cycles after the
       inner partitions, and the reducer corrected only the two cycles of
       the return relay. Outer elements landed two groups (200 ns) late, the
       last group of a pixel leaked into the next, and an ``afe_frame`` in
       those two cycles was captured by the inner pair alone.
     - high
     - The inner partitions hold every command entry for the two relay
       cycles before acting, so all four act in the same cycle. The reducer delays the
       inner sums by exactly two cycles. Every latency between top and
       partition is fixed, not bounded.
     - ``align``: one element per partition with a known impulse and delay,
       checked sample-exact in ``PROBE_DATA`` and the maps, and
       ``afe_frame`` one and two cycles after an arm.
   * - 2
     - A single swap of delay and weight at pixel start could not serve
       both the next pixel's priming read (two cycles earlier) and the
       current pixel's last groups (weighted two or three cycles later).
       With delays that change every pixel, 3 to 12 samples of each element
       were wrong in every pixel.
     - high
     - The priming read takes its address from the shadow delay. The
       offset, fraction and weight travel down the pipeline with each read.
     - ``virus``: delays and weights change every pixel, every map word
       compared with the model. ``workload`` as well.
   * - 3
     - At 2 lanes the gather started every group at d mod 4, so odd groups
       repeated or dropped two samples.
     - medium
     - Group g starts at (d + ``LANES`` x g) mod 4, and the previous word
       advances when that offset wraps.
     - Every run of the LANES = 2 build against the model.
   * - 4
     - One squarer per band takes one sample a cycle, but the beam series
       arrives at two a cycle at 4 lanes. A map would take 262,144 cycles
       and miss 800 Hz.
     - medium
     - ``LANES``/2 squarers per band, each taking two lanes over a group.
     - ``workload``: ``FIGURE pixel_cycles`` must be 256, a locked goal.
   * - 5
     - A delay below 0 or above 8,191 sixteenths was clamped, so the element
       added its whole window misaligned, or leaked its last sample into
       sample 0.
     - medium
     - An out-of-range delay gives the element a zero weight for that pixel
       and is counted in ``RANGE_COUNT``.
     - ``range``: coordinates that give negative and too large delays, maps
       and ``RANGE_COUNT`` against the model.
   * - 6
     - A core reset during a register read cleared ``reg_ack`` and
       ``reg_rdata`` in the middle of the four-phase handshake, so the host
       could see a short acknowledge with data 0, or a repeated access.
     - medium
     - No access is acknowledged while the core is in reset, and ``rst_n``
       never clears ``reg_ack`` or ``reg_rdata``. A pending request waits and
       completes after the reset.
     - ``reset_core`` and ``reset_both``: ``rst_n`` asserted in each cycle
       of a register read and of a write, and an access in the first cycle
       after each reset.
   * - 7
     - A reset during BIST could change ``A_BIST_EN`` while a memory enable
       was high, against the macro's datasheet. A case analysis on the BIST
       enable would have left its at-speed switch untimed.
     - medium
     - No case analysis on the BIST enable. The engines keep both memory
       enables low a cycle before and after every change of ``A_BIST_EN``,
       and the wrappers sequence a reset the same way.
     - The assertion in every ``upam_sram``, active in every run, and
       ``bist`` with a reset in the middle of a BIST run.
   * - 8
     - At 62% of cells and macros over the core, 27,000 cells and four banks
       need about 1.41 mm2 per partition and the die about 7.4 mm2, above
       the 6.5 mm2 slot.
     - high
     - Utilization is standard-cell area over the core left free by the
       macros, measured per partition, top region and block. The top region
       may widen to about 900 um.
     - Utilization script on every placed layout, and the die area goal at
       RTL freeze.
   * - 9
     - No wire crosses a bank north to south, so the 138 um inner column
       carried every north-south net of the partition, about 324 against
       about 340 usable tracks.
     - medium
     - North-south nets kept under about 200: BIST patterns generated and
       compared beside each bank, shadow registers beside the gathers,
       samples sent to the strips as 14-bit lanes.
     - Global-route congestion map of the partition, kept with its run
       record.
   * - 10
     - The banks' input hold is about 1.0 ns at the slow corner against a
       flop clock-to-output of 0.3 ns, so with a balanced clock every bank
       input (about 2,600 functional pins over the 19 banks) misses hold by
       about 0.75 ns.
     - medium
     - Each bank's clock pin leads its flops within the 0.6 ns skew target,
       and delay cells cover the rest. The read path gains the lead.
     - Hold at slow and fast in the first routed run, and the skew report
       on the banks' clock pins. On the layout of commit ``a135e45`` the
       banks lead their registers by 0.41 ns at slow (0.52 ns of spread in
       a partition with the banks), hold is met at sign-off (+0.082 ns,
       +0.084 ns at the block) and the read path keeps +0.11 ns
       (``runs/07_signoff_both_levels.rst``).
   * - 11
     - Random delays over the full range in the power virus leave about half
       of the bank reads idle (a channel reads 128 - d/4 words, 64 of 128 on
       average), and the datapath behind them with it. The recorded activity
       would underestimate the current and the IR drop.
     - medium
     - The virus keeps every delay within 0 to 63 sixteenths while offsets
       and fractions change every pixel, so every RF bank reads in every
       cycle.
     - ``virus``, and its case generator's check that every delay stays
       within 0 to 63 sixteenths and that the delays change from pixel to
       pixel.
   * - 12
     - An asynchronous assertion of the core reset could corrupt map banks
       that must survive reset, because the address, data and enable flops
       cleared inside the macro's setup and hold window. It could also change
       ``A_BIST_EN`` next to active enables.
     - high
     - The core reset is synchronized on both edges and every core flop is
       reset synchronously. Each memory wrapper drops its enables first and
       ``A_BIST_EN`` one cycle later.
     - ``reset_core``: a reset in the middle of a map, the maps compared
       after it. The wrapper assertion in ``bist``.
   * - 13
     - No outcome was defined when commands meet on the single-port banks,
       for example a map start while a readout is stalled, or an arm while
       a map runs.
     - medium
     - The interface defines it ("Commands that meet"): a command that needs
       banks in use by a running operation is refused, sets its sticky
       status bit and changes nothing else.
     - ``collisions``.
   * - 14
     - Found at first synthesis and placement: the top's own logic, with
       every width of the specification and full scan, came to about 48,000
       cells and 1.1 mm2 placed, against the plan's 28,000 and about
       0.5 mm2. Flops are most of it (11,000, of which 4,000 hold the comb
       history). In an 845 um region it sat at 97% and missed timing by
       5.8 ns.
     - high
     - The memory wrappers keep only the pin registers that can differ, the
       partitions shrink to the width of their inner column (865 um, 58%),
       and the block takes the whole 6.5 mm2 slot, so the top region is
       1,107 um wide. It was then at 77% placed. The top's logic was
       reworked for area at commit ``af509a1``, from 47,753 to 37,131
       cells and from 11,061 to 8,196 flops at synthesis, and routed at
       69.0% in the slot outline (commit ``a135e45``). In the 62% outline
       the region is 1,129 um wide over the full height and places at
       66.1% (commit ``5b80990``).
     - The utilization script and floorplan check on every placed layout.
   * - 15
     - Found by reading the RTL against the plan: a register command held
       through a core reset ran in the top's first cycle out of reset, while
       the partitions stayed in reset for four more ``clk`` edges, so an arm
       captured nothing and a BIST start left the RF banks untested while
       reporting a pass.
     - high
     - The top's core logic leaves reset on the same edge as the
       partitions (the sixth after ``rst_n`` is seen high).
     - ``reset_core``: a BIST start and an arm whose requests rise in the
       middle of a minimum-length ``rst_n``. The BIST must test all 19
       banks and the arm must capture the burst, whose map is compared.
   * - 16
     - Found when the IR limits were set again: the 2% (24 mV) limit holds
       at 1.15 times the virus power, but sign-off's IR check runs at the
       virus power itself. Shares of 1.3% and 0.7% judged there allow
       1.15 x 2.0% = 2.3% (27.6 mV) at 1.15 times.
     - medium
     - The shares add to at most 2% / 1.15 = 1.74% at the virus power:
       1.0% inside a partition and 0.7% at the block, which come to
       13.8 + 9.66 = 23.5 mV at 1.15 times (plan, IR budget).
     - Sign-off's ``ir`` check at both levels against the new shares; the
       measured drops at 1.15 times are summed in the README.
   * - 17
     - Found at RTL freeze: the block took the whole 6.5 mm2 slot
       (4,767 x 1,362 um) at 59.2% utilization, against the 62% that the
       outline is sized for. At 62% the cells need a core of
       6,255,911 um2.
     - medium
     - The die is held to at most 6,260,000 um2 (a goal of the block's
       limits) and replanned at 4,679.04 x 1,336.8 um: narrower channels,
       edge and end strips, the partitions unchanged and the top region
       over the full height (plan, The block). Two other floorplans failed
       at global routing (run 8).
     - Sign-off's ``goals`` check on ``die_area_um2``; the floorplan check
       holds the die and the 3.5:1 aspect ratio on every placed layout.
   * - 18
     - The partition's IR sign-off feeds each rail over its pins. The
       partition configuration gives no power sources, so both full-height
       landing straps of a net act as ideal supplies over their whole
       1,311.6 um. A copy of the partition is fed at one tap, halfway up one
       of them. The partition layout of the last sign-off run was taken
       through the sign-off's own IR script with the virus activity, and only
       the feed was changed, to one 10 um square on the landing strap at the
       centreline (y = 655.8 um in the partition's frame). VDD goes from
       3.03 mV (0.25%) to 10.7 mV (0.89%) at the inner-pair tap and 10.3 mV
       (0.86%) at the outer-pair tap. VSS goes from 3.49 mV (0.29%) to
       11.3 mV (0.94%) at the inner-pair tap. The new layout, with a load
       spread by cell area, shows the same ratio (VDD 2.3 mV over the pins,
       9.4 and 9.2 mV at the two taps). The block does not count this drop
       either, because each partition's current enters at its landing pins
       beside the tap (0.06 mV in the block's sign-off run). The partition
       keeps 0.06% of its 1.0% share, not the 0.7% that sign-off shows, and
       a later change could use up the rest with no check failing.
     - medium
     - The partition's configuration feeds each rail at the inner pair's
       tap, and a second configuration that includes the same settings
       feeds the outer pair's; ``make signoff`` runs both (commit
       ``5b6c891``). On the 62% outline they read 0.86% / 0.83% (inner)
       and 0.85% / 0.80% (outer) against 1.0%, and 0.73% / 0.67% and
       0.69% / 0.65% once the partition's TopMetal1 straps were widened
       to 10 um (commit ``0deec1c``).
     - Partition sign-off ``ir`` fed at one tap, in both configurations, with
       the figures recorded in the run table beside the block's drop.
   * - 19
     - The IR table plans 40 um landing straps per net (with 6 um TopMetal1
       and 4.8 um Metal5 straps), and its text says that the scripts'
       present grid misses both shares. The Power grid section and the
       scripts use 10 um landing straps, and the TopMetal1 phase rules out
       40 um. The two tap positions are 185.12 um apart, five half-pitches
       of 37.025 um. That is an odd number, so the nets of the neighbouring
       straps swap from one position to the other. At 584.72 um a 40 um VDD
       landing strap (543.22 to 583.22 um) would cover the VSS strap at
       566.215 um, and the VSS landing strap (586.22 to 626.22 um) would
       cover the VDD strap at 603.24 um. At the top's 1,989.52 um tap the
       planned VDD strap (1,948.02 to 1,988.02 um) would cover the VSS strap
       at 1,969.29 um. Both would be shorts. The estimates in the table also
       disagree with what was measured on the present grid. At 1.15 times
       the virus power the one-tap partition drop of row 18 is 13.0 mV
       (VSS, against 13.8 mV), not 22.5 mV, and the block's 7.58 mV is
       8.7 mV (against 9.66 mV), not 15 mV.
     - medium
     - The plan's IR section now gives the grid as built and says why wider
       landing straps do not fit; the measured drops are in the
       power-virus run record.
     - A floorplan-check item at both levels: no TopMetal1 shape of the
       other net lies within 1.64 um of a landing strap, at both positions.
       DRC and LVS at both levels.
   * - 20
     - The ``afe_`` nets have no buffer, are marked do-not-touch and have
       no rows beside them, so repair at the block can never add delay to
       them. In the finished block the nine worst hold paths are all
       ``afe_data`` into ``u_part0`` at the fast corner, +0.059 to +0.095 ns
       (``afe_data[95]`` is the worst). That is below the flow's own hold
       margin of 0.1 ns. Their slack depends on a clock offset between the
       levels that no single level constrains. The budget counts from the
       top's own registers (mean arrival 1.014 ns), and ``u_part0/clk``
       arrives at 0.354 ns, after the two ``sg13g2_buf_8`` (0.097 ns) that
       the partition clock balancing put in front of it. Anything that
       raises the partitions' clock pins or lowers the top's mean arrival
       takes hold on 456 inputs negative, and only a partition rebuild could
       fix it. The plan's port budgets say that placement and the port skew
       limit meet the hold side, but the port registers here are inside the
       partition.
     - medium
     - Superseded: sign-off requires a buffer at every port, so the
       ``afe_`` ports have their port buffers again, in three rows kept in
       a 15.96 um north strip (commit ``ec14763``), and the block's hold
       repair can pad these paths.
     - The block's hold report at the fast corner, where every ``afe_``
       path must be at or above 0.1 ns, and flat timing across the
       hierarchy at the fast corner.
   * - 21
     - The block section of the plan still says that the partitions' scan
       ports, like the ``afe_`` bus, are wired straight to the partition
       pins with no port buffer. The scripts buffer every scan port of
       chains 0 to 15, which is what the run record of the 62% outline
       settled on after three unbuffered scan outputs missed hold. The plan
       also leaves out what those buffers cost. They can only be placed in
       the channels. ``scan_in[0]`` enters at x = 110.88 um, directly under
       its ``u_part0`` pin, runs to an input buffer at (878.40, 15.12) um
       and through two more buffers, and comes back to the same pin over
       1,577 um of wire. The 32 scan nets of those chains take 22.1 mm of
       wire in the 12.6 um south strip and the channels (10.9 mm in,
       11.2 mm out), against 0.4 mm if they were wired straight.
     - low
     - The plan now says that every port is buffered. The partitions' scan
       ports take their buffers from the channels, since the 9.24 um south
       strip keeps no rows over the partitions; the detour is accepted for
       32 test nets.
     - The floorplan check lists the unbuffered ports and fails if an
       aligned port's net holds a cell that the plan does not name.
   * - 22
     - The ``afe_`` channel order meets the requirement, but the bit order
       inside each element is reversed on the mirrored pair. In ``u_part0``
       bit 0 of element 0 (``afe_data[0]``, x = 57.6 um) lies west of bit 13
       (``afe_data[13]``, 144.96 um). In ``u_part2`` bit 0 of element 16
       (``afe_data[224]``, 3,077.76 um) lies east of bit 13
       (``afe_data[237]``, 2,990.4 um). ``afe_valid`` and ``afe_frame`` also
       swap sides. An AFE whose pins run in one bit order along its whole
       edge needs 16 crossings of 14 wires each at the chip level.
     - low
     - The integration notes give the bit order of each slice on the north
       edge, ascending from west in ``u_part0`` and ``u_part1`` and from
       east in ``u_part2`` and ``u_part3``.
     - The pin table script run on the block's layout, compared with the
       table in the integration notes.
   * - 23
     - The RTL freeze paragraph derives the die as if die and rows were
       the same, and says that the floorplan meets the 62% core. The die of
       6,254,941 um2 is smaller than the 6,255,911 um2 core that 62% needs,
       and its rows cover only 4,679.04 x 1,330.56 = 6,225,743 um2. The
       freeze cell area therefore sits at 62.4% of the free rows
       (2,780,998 over 4,455,313 um2), as the routed block now measures
       (62.4%). With these row margins, no 3.5:1 die within the locked
       6,260,000 um2 can give 62%: that would need about 4,690 x 1,340 um
       (6.29 mm2). The top region section still expects 66%, but the routed
       region is at 68.7%, 1.3 points under the 70% check.
     - low
     - The plan says that the outline is set by the locked die limit and
       comes to 62.4% of the core at freeze, and gives the top region's
       routed figure and its margin to 70%.
     - The utilization of both routed levels against 70%, as quoted in the
       plan's utilization table.
   * - 24
     - Figures in the plan and the scripts that the new outline left out of
       date. The die area is 4,679.04 x 1,336.8 = 6,254,940.7 um2, not
       6,254,939. The top's landing pairs clear the nearest TopMetal1 straps
       by 4.16 um at the 2,689.52 um tap, not at least 4.2 um. The outer
       channels have 15.36 um of rows (32 sites), not 16 um. The hand check
       still uses the slot outline's 613 um, where the outer-pair tap now
       lies 584.72 um from the outer edge (9.3 mV). The block-crossing table
       still gives 40 um hops across the channels, which are now 20.16 um.
       The partition's ``afe_`` budget still allows for a top port buffer
       that no longer exists. The edge-strip stub clearing in the grid
       script removes 0 shapes on this outline. The reason given for the
       partition's input diodes says that its abstract states no antenna
       values, but the partition LEF has 3,494 ANTENNA statements (for
       example ``clk``, ANTENNAGATEAREA 1.4508).
     - low
     - The figures are corrected in the plan and the settings. The stub
       clearing stays, since it applies when a strip holds TopMetal1 stubs,
       and the diodes' reason now rests on the partition's own rows.
     - Reading the plan against the floorplan check's output on the placed
       layout.
   * - 25
     - The scan pins moved to the inner edge, but each chain still started
       and ended at the south end of its columns, up to 760 um from the
       pins, so ``scan_in[0]``'s path to its first flop stayed about as long
       as before and could stay among the block's ten worst setup paths.
     - high
     - The stitcher starts each chain on the free flop nearest its
       ``scan_in`` pin and ends it on the one nearest its ``scan_out`` pin,
       so the long hops run from flop to flop and only shift uses them.
     - ``make scan-nets`` (the 32 nets at most 3 mm) and the block's ten
       worst ``func`` setup paths in the release 2.0 run record.
   * - 26
     - The plan wired a spare flop's reset by moving ``RESET_B`` onto the
       core reset's tree. Core registers reset synchronously, so such a
       register would clear asynchronously, one edge early, and its proof
       against the changed RTL would fail.
     - high
     - ``RESET_B`` stays on the cluster's tie cell and the reset enters
       ``D`` through a spare ``a21oi`` or ``nor2``. Only a register of the
       register port reset, in the ``reg_clk`` cluster, takes ``RESET_B``
       from that reset.
     - The spare check holds every spare ``RESET_B`` on its cluster's tie
       cell. A change that uses a spare flop is proved against its own RTL
       by ``make equivalence``; no change has used one yet.
   * - 27
     - The top region came to 69.8% by the plan's sum, 0.2 points under the
       floorplan check's 70%, and the plan's utilization figures of release
       1.0 disagreed between its tables.
     - high
     - Measured on routed runs: a first run with the full cluster came to
       70.27%. Two causes were found and fixed. Fixed spares made the tree
       builder split its leaves (1,833 leaf buffers with unclocked spares
       against 1,574 without), so the spares are released before the tree
       is built, and layout no longer repairs ``scan_en`` for setup, which
       no sign-off mode times. The plan's tables now give release 2.0's
       measured figures.
     - ``make utilization-final`` and the floorplan check on the routed
       levels of the release 2.0 run.
   * - 28
     - Every spare flop was on ``clk``, so a fix in the register port's
       ``reg_clk`` domain found no flop, and chain 23 takes only
       ``reg_clk`` flops.
     - medium
     - The cluster nearest the register port's flops is clocked by
       ``reg_clk``.
     - The spare check's count of spare flops on each clock (2 on
       ``reg_clk``).
   * - 29
     - The cluster's plain reset flop (``dfrbpq_1``) has no scan input, so a
       register made from it would leave the chains, against full scan.
     - medium
     - Both spare flops are the scan flop with reset (``sdfrbpq_1``), the
       cell of every register of the design. Spare flops stay off the
       chains until used, and the scan checks count them apart.
     - The spare check (the mix), the floorplan check's chain items and the
       scan shift simulation, which lists spare flops apart.
   * - 30
     - A metal-only change that moves a spare's ``SCE`` onto the nearest
       ``scan_en`` buffer can find that buffer at its fanout limit of 8, and
       no buffer can be added.
     - medium
     - The spare flops' ``SCE`` joins ``scan_en`` at insertion, so the tree
       is built with them. The tie cells drive 6 or 7 inputs, below the
       limit.
     - Sign-off's electrical check (fanout) and the spare check (tie loads
       and ``SCE`` on ``scan_en``).
   * - 31
     - The mix had nothing to fix hold with, so a new path from a spare
       flop could not be mended at the fast corner.
     - medium
     - A ``dlygate4sd3_1`` in each cluster. Bank input and ``A_DOUT``
       registers are no spare-flop targets.
     - The spare check (the mix).
   * - 32
     - Over the harmonic bank the region's rows run up to 1,334.3 um with
       no cluster line near them: a cell at (region x 172, y 1,300) lay
       179 um from the nearest cluster.
     - medium
     - Two clusters beside the harmonic bank, and three in the north strip
       over it, where the tree builder put clock buffers 202 um from a
       cluster in the first routed run. The check fails above 150 um.
     - The spare check's distance on the placed and routed block.
   * - 33
     - The cluster between banks 1 and 2 stands in the inner column, the
       tightest cut of the partition.
     - medium
     - Kept, since the column's cells have no other cluster within
       239 um. The routed partition measured it: global routing ended
       1,353 tracks over the adjusted capacity in the first run with spares
       and 1,552 in release 2.0, against release 1.0's 1,292, in the same
       places, and detailed routing finished clean.
     - The partition's route stage, held to no violation by
       ``make flow-check``.
   * - 34
     - The plan did not say how spares pass the equivalence proofs, the
       timing views and LVS.
     - medium
     - The plan now says it. A spare register drives nothing, the views are
       written from the final layout, and spares are cells like any other
       in the netlist, the GDS and LVS.
     - ``make equivalence`` on both final netlists, sign-off's ``equiv``
       and ``lvs``, and ``make handoff``.
   * - 35
     - The mix has no exclusive OR, and the control's counters need it.
     - low
     - Not added: the top region has no area for it. A compare or counter
       bit takes four of the cluster's NAND and AND-OR gates, and the plan
       says so.
     - None; the plan's reason stands.
   * - 36
     - The plan's cost of covering the port buffers (0.9% more cells) was
       wrong.
     - low
     - Corrected: 20 clusters of 21 cells would lift the top's share from
       1.9% to 2.8%.
     - Reading the plan.
   * - 37
     - Every ``tielo`` drove 8 inputs, so a change could not take a
       constant from one without first freeing a load.
     - low
     - Five ``tielo`` for 33 inputs, 6 or 7 loads each.
     - The spare check (tie loads at most 8).
   * - 38
     - The plan's estimate of 2 mm for the scan nets ignored the pins'
       height over the die edge and their distance across the channel.
     - low
     - Restated as about 2.4 mm.
     - ``make scan-nets`` on the routed block.
   * - 39
     - Figures in the new sections: the pins' span, the channels' 15.36 um
       of rows, eight ports for a partition's chains, 239 um for the column
       beside banks 1 and 2, and the height that the area limit leaves at
       exactly 3.5:1.
     - low
     - Corrected in the plan.
     - Reading the plan against the floorplan check's output.
   * - 40
     - A net that gains or loses a pin is routed again whole, so the old
       wires of ``access_wdata[15]`` on Metal5 and Via4 go, and any changed
       net with TopMetal1 wires in 2.0 would change a held mask.
     - medium
     - None of the 14 changed nets of 2.0 has a TopMetal1 or TopVia1 shape
       (read from the 2.0 DEF), and the new wires stay on Metal2 to Metal5.
       Metal5 and Via4 change. Two sessions that kept the old wires
       (router adding branches; then Metal5 and Via4 blocked) still
       changed Metal5: the branch ran on it, or the net was routed again
       whole (``doc/plan.rst``, ECO 2). Open.
     - Sign-off ``frozen`` with TopVia1, TopMetal1, TopVia2 and TopMetal2
       held; the record lists the masks changed.
   * - 41
     - A fill step after the change would redraw base layers and the top
       metals, which a check of the database alone would miss.
     - high
     - The flow has no metal or active fill: the filler cells are cells
       and keep their places, and the GDS is merged from the ECO's DEF by
       the same step as 2.0's. The stage adds, moves and removes no cell.
     - Sign-off ``frozen`` (placement, base layers, held layers) and
       ``drc``, which finds the GDS to be the database's.
   * - 42
     - Antenna repair or timing repair in the change would add cells.
     - medium
     - The ECO stages run no repair: pin moves, routing of the changed nets
       and extraction only. The first step stops if any cell differs from
       the start.
     - Goals ``cells_added``, ``cells_removed``, ``cells_moved`` and
       ``cells_resized`` at 0; sign-off ``antenna``.
   * - 43
     - The cycle in which the flag rises could be read as one after
       ``map_busy`` falls.
     - medium
     - ``map_written`` is 1 in the cycle before ``map_busy`` falls; both
       registers change at the next edge, so the flag rises in the cycle
       in which ``map_busy`` reads 0 first, as ``interface.rst`` says.
     - Bench run ``map_done``: reads of STATUS swept across every phase
       of a map's end; a copy that sets the flag one cycle late fails it.
   * - 44
     - The scan hops to and from the spare flop might be long, or so short
       that shift hold fails.
     - medium
     - ``u_reducer.west_outer_edge[79]`` (2,033.8, 468.7) and ``[85]``
       (2,044.8, 487.6) lie 10 and 15 um from the spare, and ``[85]``'s
       scan input was on ``[79]``'s output directly in 2.0.
     - Sign-off slack in ``shift`` at slow and fast; scan shift through
       every chain on the ECO netlist.
   * - 45
     - The chain that grows is not named, and checks that expect chain
       lengths would fail.
     - medium
     - Named in the record with its new length. The scan shift check
       traces chains from the netlist, so it needs no length table.
     - Scan shift through every chain on the ECO netlist.
   * - 46
     - Equivalence must pair the spare flop with ``map_done`` of the RTL.
     - medium
     - The proofs take registers free (not paired by name).
     - ``make equivalence-eco`` (EQUIVALENT against the patched RTL) and
       sign-off ``equiv`` and ``rtl`` on ``upam_top_eco2``.
   * - 47
     - The spare check fails a cluster whose cells are in use.
     - medium
     - The check takes the ECO's pin moves, lists the used spares by cell
       and cluster, keeps the rest of a partly used cluster to the spare
       rules, counts it as placed for the grid's reach, and gives the
       coverage by complete clusters alone beside it.
     - ``make eco-spares``, which also refuses the ECO block with one
       cluster removed and the ECO block read without its list.
   * - 48
     - The decode and reset buffers of bits 8 to 14 (``net4269``,
       ``net4386``) drive 8 loads already, the library's fanout limit.
     - medium
     - Found true on the 2.0 netlist: the patch takes the same signals
       from ``net7855`` and ``net8651``, leaves of the same trees with 4
       and 2 loads.
     - Sign-off ``electrical`` on ``upam_top_eco2``.
   * - 49
     - The slack budget names only the new paths, not the old paths on
       rerouted nets, and leaves out ``bist``.
     - medium
     - Every mode and corner is timed on the ECO's extracted wires; the
       record compares the worst paths with 2.0's.
     - Sign-off ``slack`` (func, shift, bist at slow, typical and fast)
       and the flat timing of the ECO block.
   * - 50
     - The clock domains of ``access_wdata[15]``, ``status_write`` and
       ``read_data[15]`` are not stated.
     - medium
     - All three are ``clk`` registers or their logic: the register port
       captures the host's request into ``clk`` before the register file
       sees it. The new paths are ``clk`` to ``clk``.
     - Sign-off ``crossings`` on ``upam_top_eco2``.
   * - 51
     - The plan lists no verification cases; a partial decode or a
       ``map_written`` pulse at a clear or BIST would set or clear the
       flag wrongly.
     - medium
     - The bench run covers the specification's list, and the proofs show
       the netlist equal to the patched RTL, whose decode is exact.
     - Bench run ``map_done`` on the RTL and in gate simulation; the
       proofs of equivalence.
   * - 52
     - The replaced ``nand2`` ``_31206_`` stays with its output open: its
       stuck-at faults cannot be seen and it loads two nets.
     - low
     - Kept: moving its inputs would change two more nets for no
       function. Open for the next full revision, which removes it.
     - Sign-off ``structure`` (no unlisted unread output).
   * - 53
     - ``status_write`` must be high for one cycle of an access.
     - low
     - It is: the register port presents one access a cycle, for one
       cycle.
     - The ``map_done`` proof and bench run.
   * - 54
     - The ECO configuration's own goals and the counts of a hold fix
       with the delay cell are not stated.
     - low
     - The goals are in ``signoff/upam_top_eco2.toml`` with the bound of
       19 rerouted nets derived from the patch; a delay cell in series
       would add one net and two pin moves.
     - The sign-off run of ``upam_top_eco2``.
   * - 55
     - ``ID`` does not change, so firmware cannot tell release 2.1 from
       2.0 by a register, and on 2.0 bit 15 stays 0.
     - low
     - Open: the specification gives ``ID`` no release field. Firmware
       learns the release from the part's marking.
     - None yet.

   * - 56
     - At 6.0 ns the bank read has no room. An earlier layout with the
       banks leading by 0.41 ns left the read at +0.11 ns of 6.666 ns, and
       every recorded worst partition slack (+0.11 to +0.614 ns) is below
       the 0.666 ns that 6.0 ns takes. The floor assumed a 0.2 ns capture
       setup where the capture flops are scan flops of about 0.30 ns, and a
       lead that moves finely where it moves by tree levels.
     - high
     - The grade is 160 MHz (6.25 ns), where release 2.0's worst partition
       path keeps about +0.2 ns. The criterion is each bank's read slack at
       both corners on all 19 banks, not a lead figure.
     - Flat timing's bank table (read and input hold slack, clock and lead
       of each of the 19 banks) at slow and fast, run 14.
   * - 57
     - The top region had about 3,900 um2 under the 70% bound. One more
       cycle in the map update as new flops (96 scan flops, 6,096 um2) takes
       it to 70.18%, a register stage in a comb (165 flops) to 71.0%, and a
       faster clock frees no hold buffers.
     - high
     - An area budget of the top region in the plan, each addition and
       recovery against 70% before layout. The map update's extra cycle
       reuses the idle energy register. The 41 spare clusters stay.
     - ``make utilization-final`` per region on every routed layout of
       release 3.0, against the plan's budget (run 14).
   * - 58
     - No routed layout had reached zero global-route overflow (the
       partition 330 to 1,552 tracks, the block 64 to 182), so a gate of
       zero before detailed routing would stop both levels while every
       detailed route was clean.
     - medium
     - Overflow recorded at both levels with the congestion map and the
       layer adjustment, and the partition's reduced at its cause (the
       inner column kept free of logic, cells moved to the strip their nets
       reach), with what remains explained in the plan.
     - Global-route overflow in the run table and ``congestion_*.png``
       from ``make pictures``, run 14; the router's violation count in CI.
   * - 59
     - The partition times ``afe_`` at 3.3 ns, assuming 0.3 ns at the top,
       while the north strip adds a port buffer and hold delays, so a path
       can pass the partition and fail the block once the period shrinks.
       The failing classes came only from the ten worst block paths.
     - medium
     - The block's ``afe_`` paths measured 0.146 ns from the port to the
       partition's pin on release 2.1's layout, inside the 0.3 ns, so the
       3.3 ns budget stays. Every end point under +0.416 ns is classed,
       not only the ten worst.
     - Flat timing with the ``afe_`` class in ``endpoint_classes.py``'s
       table, on release 2.1's layouts and on release 3.0's, run 14.
   * - 60
     - The skew column of the plan's class table reads negative for the
       bank reads while the text says the banks lead. Read as a plain
       clock difference it has the map banks' input registers 0.28 ns
       ahead of their bank, which the hold budget does not allow.
     - medium
     - The column is the launch clock's late arrival against the capture
       clock's early one, so it carries the 5% derates of both (about
       0.17 ns over a 1.7 ns tree). Each bank's lead is measured without
       them in flat timing's bank table, with its read and input hold
       slack.
     - Flat timing's bank table at slow and fast on release 2.1's and
       release 3.0's layouts, run 14.
   * - 61
     - The area table put the 6 output-shift flops above the first
       6.25 ns routed block, which did not hold them, and costed one stage
       flop at 49 um2 where the shift flops take 63 um2. With them that
       layout would be 69.93%, and the release's own figure was missing.
     - medium
     - The table lists the items in the order they were built, at the scan
       flop's area, and gives the release layout's measured figure.
     - ``make utilization-final`` on the release layout, run 14.
   * - 62
     - Power rises with the clock by about 6.7% in the same grid, so a
       rail above 22.5 mV at 1.15 times the virus power in release 2.1
       would fail 24 mV at 160 MHz. The section did not mention IR drop.
     - medium
     - Release 2.1 was at 16.7 mV (VDD) and 16.0 mV (VSS) at 1.15 times,
       so about 17.8 mV is expected. The grid is unchanged and the drop is
       measured again on the virus run at 6.25 ns.
     - Sign-off ``power`` and ``ir`` at both levels on the ``virus`` run at
       6.25 ns, and the drop maps of ``make signoff``, run 14.
   * - 63
     - The count of nets crossing the column rose from 206 (release 2.0) to
       265 and then about 280 after the cells were moved, with no
       explanation, though the partition's RTL did not change.
     - low
     - The count is of nets with pins both north of bank 1 and south of
       bank 2. With 540 cells in the column beside the banks, many nets
       ended there and were not counted, while their cells' own wiring
       took the column's tracks. With the column kept free those nets run
       through it whole, so the count rises while the local demand falls.
       Synthesis at 6.25 ns also mapped the packer's bank inputs to other
       gates. The plan says so.
     - Global-route report of the column at each step, run 14.
   * - 64
     - The energy register is said to be idle "at least 256 cycles" after
       the sum, but it holds the energy and the sum until cycle 284 and
       the next pixel's energies arrive at the end of cycle 535, 251
       cycles later at 4 lanes.
     - low
     - The plan and the RTL comment give 251 cycles at 4 lanes and 507 at
       2 lanes.
     - The bench's ``workload``, ``virus`` and ``accumulate`` runs at 4 and
       2 lanes, which compare every map word with the model.
   * - 65
     - The registered sum comes with timing runs only. With the write
       left at release 2.1's stage it would write the shifted energy and
       not the sum, so each burst would overwrite the map.
     - low
     - The bench covers it: ``accumulate`` maps several bursts into the
       same words and ``saturation`` clips sums, both against the model,
       at 4 and 2 lanes. A copy of the RTL with the write at the old stage
       fails ``accumulate`` and ``saturation`` (``workload``, one map from
       cleared banks, passes, as it must).
     - Bench runs ``accumulate`` and ``saturation`` at 4 and 2 lanes; the
       copy with the old write stage, run 14.

   * - 66
     - The partition's power counted ``u_part0``, an outer copy whose relay
       inputs are tied to 0, and the block counted that figure four times. A
       gate on the relay's 200 flops would take about 2.2 mW off the
       partition's figure and 8.8 mW off the block's, while an inner copy,
       which moves a sum through the relay in every map cycle, would save
       about 0.45 mW.
     - high
     - The partition is measured on ``u_part1`` from release 3.1 on
       (``copy_design``), and the bounds come from release 2.1 measured the
       same way. The inner copy draws 71.99 mW on the whole run against 71.42
       mW for ``u_part0`` in release 3.0.
     - ``make power-measures`` on release 3.0 and the same runs on release
       2.1's layouts, run 15.
   * - 67
     - Gates and a rebuilt tree move the clock insertion that the chip was
       re-timed to for release 3.0. A partition's insertion 0.18 ns earlier
       left a map bank read at -0.056 ns, and the block would capture
       ``afe_`` data and change ``map_`` outputs 0.18 ns earlier than the
       chip allows while its own sign-off passes.
     - high
     - The pins are held by a pin file and ``make pin-check``, and the clock
       insertion within 0.05 ns of release 3.0's at slow and fast, for the
       partition's mean, every port register and every macro clock pin (row
       75).
     - ``make pin-check`` on every routed level; the clock-latency script
       beside 3.0's table; the tree trial, whose insertion fell 0.30 ns, run
       15.
   * - 68
     - The figure averaged the whole virus run, of which the 64-pixel map is
       102.9 of 127.1 us. A gate that idles only outside the map would lower
       the figure and the drop while the current during every map stays.
     - high
     - The bound is taken over the map window, from the edge where
       ``map_busy`` rises to the edge where it falls (``make map-window``),
       beside the whole run, for both releases. IR runs at the window's
       power.
     - Sign-off power and IR with the map window on releases 2.1 and 3.0, run
       15.
   * - 69
     - Most groups the first lever list named are already gated in release
       3.0, the map banks are enabled only for an access, and the RF reads
       are all used. What idles during a map is far less than the need, and
       the test-enabled gate drives about seven flops within the slew limit.
     - high
     - The plan's register-group table of release 3.0 on the inner copy, with
       flops, gating, load rate by phase, power in the map window, enable and
       area, before any RTL change. Levers are taken from it.
     - ``make power-groups`` (``runs/15_power_groups_*.tsv``), run 15.
   * - 70
     - A metal-only ECO carries the same limits and adds power (release 1.1's
       added 0.06 mW), so a release 3.1 just under its bound leaves such an
       ECO failing.
     - medium
     - Release 3.1 lands 0.1 mW under the partition's bound and 0.3 mW under
       the block's on top of the partitions' four reserves (row 74). A spare
       that an ECO opens is charged to the reserve.
     - The run record of release 3.1 against each bound less its reserve.
   * - 71
     - The window figures do not add up to the whole run: the map window's
       87.09 mW over 102.875 us is 8,959 nJ, the whole run's 71.99 mW over
       127.097 us is 9,150 nJ, and set-up, capture and readout alone add 508
       nJ. The RF banks get 3,245 nJ in the map and 2,789 nJ over the whole
       run.
     - high
     - The banks' read energy is conditioned on three enable pins whose duty
       cycles the analysis multiplies as if they were independent, so on the
       whole run (each about 81% high, together) it counts about two thirds
       of the reads. In the map window the enables are always high and the
       figure equals the reads' energy (31.62 mW from the Liberty, 31.54 mW
       measured). The plan says so and bounds the map window, measured the
       same way in both releases.
     - The Liberty's ``A_CLK`` power conditions and the read count of the
       map, run 15.
   * - 72
     - The shares judged at 1.15 times the map's power put the partition at
       1.09% (13.1 mV) against 1.0%.
     - high
     - None needed. The plan's IR budget sets the shares of 1.0% and 0.7% at
       the virus run's own power, as 2% / 1.15 split between the levels, and
       the locked limits hold them there. The section now says so and gives
       the margin (0.05% in the partition at the map's power).
     - Sign-off ``ir`` at the map window's power on the inner copy, run 15.
   * - 73
     - A gate on the packer's count and the readout's data on a coarse state
       (capture, readout running) with their multiplexers removed loads in
       cycles where release 3.0 held: with a strobe every eight cycles the
       count would advance every cycle, and a readout beat held by
       ``map_ready`` low would be lost.
     - high
     - A group with a load enable keeps it. Either the gate takes that exact
       enable, or the group keeps its multiplexers behind a coarse gate. The
       packer and the readout keep their multiplexers. The bench's capture at
       the AFE's rate and readout under back-pressure (``workload``) cover
       both.
     - The locked bench's ``workload`` run (random ``map_ready``) and the
       proofs of row 80.
   * - 74
     - An ECO in the partition lands in all four copies, so a partition ECO
       using its 0.1 mW adds 0.4 mW at the block, over the block's 0.3 mW
       reserve. The block's need was also 3.94 mW where the figures give 3.92
       mW.
     - medium
     - The block's target is its bound less 0.3 mW and the partitions' 4 x
       0.1 mW, 397.07 mW, which leaves its own cells 71.99 mW and a need of
       4.32 mW.
     - The run record of release 3.1 against each target.
   * - 75
     - The partition's mean insertion can hide a group's move: a 0.3 ns later
       AFE input register moves the mean by 0.009 ns and the port's capture
       clock by 0.3 ns. Only the slow corner was held, and the banks' data
       input registers, launch clocks of the bank write paths, are gated in
       levers 1 and 5.
     - medium
     - Every port register's clock arrival and every macro clock pin are held
       within 0.05 ns of release 3.0's at slow and at fast, and the bank
       write paths' setup at slow and hold at fast are reported before levers
       1 and 5 land.
     - The clock-latency script per register group and flat timing with the
       bank table, on every 3.1 candidate.
   * - 76
     - Gating the BIST pin registers on BIST running leaves them at the last
       access's values after BIST ends and at the previous run's values for a
       cycle when it starts, so the macro can see an access release 3.0 never
       made while ``A_BIST_EN`` is high.
     - medium
     - Only the address and data pin registers are gated, on BIST running or
       ``A_BIST_EN``, stretched by a cycle at both ends, and the memory
       enables keep loading every cycle. Their proof compares every macro pin
       in every cycle in which ``A_BIST_EN`` is high.
     - The bench's ``bist`` and ``reset_core`` runs and the BIST proof of row
       80.
   * - 77
     - The tree trial's 0.55 to 0.68 mW came from release 3.0's tree with all
       2,594 ungated flops on it. Levers 1, 3 and 8 take 558 of them off and
       count their leaf share, so the two overlap, and lever 10 omitted its
       gates' own power.
     - medium
     - Lever 7 is scaled to the flops that stay on the ungated tree (0.43 to
       0.53 mW) and lever 10 is 0.21 mW. The trial is run again with levers
       1, 3 and 8 in place, with the clock slew at every pin, skew and the
       drop map.
     - A second tree trial with the gates in place, in release 3.1's work.
   * - 78
     - Tying the spare flops' clock pins off means a metal-only ECO must load
       a live leaf net of the tree, which changes the delay and slew of every
       flop on that leaf, and a metal-only ECO cannot rebalance the tree.
     - medium
     - Each spare cluster's flops sit behind one clock gate whose enable is
       tied low, and an ECO changes the tie in metal. The tree is untouched.
       No spare flop is on a scan chain.
     - The spare check and the scan chain lengths on every 3.1 candidate.
   * - 79
     - The section did not say what drives the new gates' test enable. With
       it left low, the AFE input register's gate would close in most shift
       cycles and break its chain.
     - medium
     - Every gate is the project's wrapper, whose test enable is ``scan_en``,
       as the gates of release 3.0 are. The section now says so, and the
       proof plan names the scan shift through every chain and hold in
       ``shift`` at fast.
     - The scan shift simulation on both final netlists and sign-off timing
       in ``shift``.
   * - 80
     - The proof plan had only an enable that ends a cycle early as its
       refused input. A late start (``armed`` left out, so the first sample
       is lost) was not tried, a bounded proof must reach the end of a
       512-sample capture, and a register without reset behind a gate stays
       unknown in four-state simulation until its enable rises.
     - low
     - Each proof has a copy whose enable starts a cycle late as well as one
       that ends a cycle early, both refused. The proofs use induction, or a
       capture counter reduced by a parameter. Registers behind a new gate
       are reset, or their enable takes a pulse after reset.
     - The proofs and their refused copies, and the four-state reset check on
       the final netlists.
   * - 81
     - The 4.4 ns enable slack assumed an enable taken from a flop through
       one gate. The register write decode and the range count's enable are
       not.
     - low
     - Each enable's slack is read from release 3.0's reports at the group's
       input, less the gate's clock lead of about 0.6 ns.
     - Sign-off timing on every 3.1 candidate.
   * - 82
     - The section said two thirds of a partition's power during a map is
       clock. It is 26.9 of 87.09 mW (31%), or about half of the 55.6 mW
       beside the banks.
     - low
     - Corrected.
     - The class table of run 15.
   * - 83
     - The top's flop column adds to 982, not 976, and the area the
       multiplexers give back (294 flops x 18.1 um2 = 5,321 um2) was stated
       net of the gates without saying so.
     - low
     - Corrected, with the net figure named as such.
     - The table of ``runs/15_power_units_top.tsv``.
   * - 84
     - The block counts both outer partitions at the inner copy's power,
       which overstates what the chip draws by about 1.5 mW.
     - low
     - The plan says so. The bound is measured the same way in both releases,
       so it is a fair comparison and errs on the safe side.
     - ``make power-measures``, run 15.
   * - 85
     - The partitions are at 64.67% against the requirement's 62%.
     - low
     - None needed. The 62% sets the outline from the measured cell area at
       RTL freeze (``Floorplan``), and the floorplan check bounds each region
       at 70%. New gates are checked against 70%.
     - The utilization script on every placed layout.
   * - 86
     - The first candidate list held only groups that take no data during
       a map, and on those a partition stays 0.6 to 1.5 mW short of its
       bound. The register-group table shows the sum path (the partial-sum
       output and the relay's two stages, 300 flops and 3.3 mW in a
       partition, and the reducer's 716 flops and 7.3 mW at the top)
       loading every second cycle, and the command stages and delay
       generator loading in under 7% of the map's cycles, all on the free
       clock.
     - high
     - Gates on the valids these registers already carry. The sum path's
       sources hold their value between valids, so its gated registers hold
       what release 3.0's hold in every cycle, and that property of the
       partial-sum output is proven.
     - The partition's and the block's gate proofs with their early and
       late copies (``make part-gates``, ``make top-gates``), the port
       comparisons with release 3.0's RTL, sign-off power over the map
       window, run 16.
   * - 87
     - The tree stage does not hold release 3.0's clock arrivals on the
       gated netlists. On an integration build the partition's mean was
       0.060 ns late at slow, 260 of its 510 rows were more than 0.05 ns
       off (the AFE input register behind its new gate up to 0.165 ns
       late), and the block's tree was 0.073 ns late with its register-port
       registers up to 0.160 ns late. The alignment adds delay to early
       pins but has nothing for a late one, and a root buffer stays even
       where it leaves the mean later than without it.
     - high
     - Not closed in release 3.1, which lists the miss (run 16). A working
       copy of the tree stage that fixes the gates of port registers at
       their flops, lets a late pin take its clock a level higher and
       realigns on extracted wires in the ECO stage brought the partition
       to 17 rows off, by at most 0.017 ns beyond the tolerance, for
       0.17 mW more power.
     - ``make clock-check`` on the layouts of record, run 16.
   * - 88
     - The skew and latency scripts fail on the spare flops behind their
       closed gates (54 sinks in a partition, 296 over the block), which no
       clock reaches by design.
     - high
     - Both scripts leave the spare flops out and count them. Any other
       register without a clock still fails.
     - ``make clock-skew``, and the case with one register's clock pin
       tied low in ``layout-checks-fail``.
   * - 89
     - Two block gates take their enables late: the readout's beat gate
       from ``map_ready`` through ``take`` (-0.077 ns on an integration
       build) and the map banks' address gate through the core reset's
       tree (-0.444 ns), where release 3.0's registers had +0.41 and
       +0.96 ns.
     - medium
     - The readout's and the map banks' gates are left out of release 3.1,
       with the register port, probe, status and BIST sequencer gates
       (run 16). The block's bound is met without them.
     - Sign-off slack of the block, run 16.
   * - 90
     - With all 57 block gates and the spare gates, the top region reached
       70.26% against the floorplan check's 70%, from 98 more gates, 373
       more tree buffers and 80 more hold buffers against 4,834 um2 of
       multiplexers given back.
     - medium
     - Release 3.1 keeps 37 block gates (the reducer, command stream, delay
       generator and configuration registers), which give back the
       configuration multiplexers.
     - ``make utilization-final``, run 16.

Row 86 is the project's own finding from the register-group tables of
run 15. Rows 87 to 90 come from one reviewer who had no part in release
3.1's RTL and tree changes and read them against the requirements and the
plan before the layouts of record were built. That review also worked
through and found sound: each partition gate's enable against the cycles
in which its register is used, the outer partitions' relay holding 0, the
block's gated registers against release 3.0's, every new gate being the
wrapper with ``scan_en`` as its test enable, the scan chains at 939 flops
(and the block's at their lengths) on the trial netlists, the four-state
reset check on them, and what a metal-only ECO must change to use a
spare flop.

The reviews also recomputed and found sound: the 3.5:1 outline and its
arithmetic, the tap positions, pin pitches, map times at 4 and 2 lanes, the
4-cycle rule from a partition to the reducer, the port budgets, the macros'
input setup, the widths up to the 64-bit energies, and the channel mapping
of the mirrored partitions. They also called the IR split sound, which row 16
corrects: the split must be judged at the virus power, with the 1.15
factor taken out.

The review of the power recovery recomputed and found sound: the block as
four partitions and its own cells in every measure, the windows' cycle
counts (16,460 at 6.25 ns, 64 x 256 + 76), the class and group sums, the
levers' figures and targets, the enable slack for an enable from a flop,
that every RF read of a map is used, and that no capture overlaps a map,
so a capture-state enable covers every bank write.

Drop-in completion (release 3.2)
--------------------------------

Row 91 is the project's own finding from stating each bounded block gate
proof's depth against its bound. Rows 92 to 96 come from one reviewer who
had no part in the tree, ECO and constraint changes of release 3.2 and
read them against the requirements and the plan before the layouts of
record were built.

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 25 17

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 91
     - The configuration registers' gate proof was bounded at 40 solver
       steps, 19 clock edges after the reset, while the range count's
       gate changes only when the count saturates, 65,536 edges after a
       reset or clear. A copy whose range gate ignores the saturation
       passed it. The command stream's bound covered 7 pixels at 4 cycles
       a pixel, not a map at 256.
     - high
     - Every block gate proof is a k-induction over the outputs and the
       state that both units bring out, the command stream at 256 cycles a
       pixel. The saturation-blind copy does not prove.
     - ``make top-gates``, run 17.
   * - 92
     - The clock check, release 3.0's tables and the ECO's alignment read
       the flow's extraction (the platform's rules, a tenth of the cut
       resistance, nominal capacitance), not the wires that sign-off
       times. Release 3.0's partition registers clock 0.07 to 0.20 ns later
       at slow on sign-off's wires, each by its own amount, and a trial
       partition that passed the check but for 6 rows was 72 rows off at
       slow and 190 at fast measured on sign-off's extraction of both.
     - high
     - The flow extracts as sign-off does in every stage, release 3.0's
       tables come from its sign-off extraction, and the check, the
       latency script and the ECO's alignment read the finish stage's
       wires scaled to the corner.
     - ``make clock-check`` on the layouts of record, run 17.
   * - 93
     - The partition's last two alignment passes left alone every pin
       within 0.045 ns, and their own reroute then moved pins up to
       0.015 ns later than they predicted: two registers went from +0.041
       and +0.047 ns to +0.051 and +0.052 ns.
     - medium
     - The last two passes work to 0.035 ns.
     - ``make clock-check``, run 17.
   * - 94
     - The tree stage removed a root delay whenever it left the flops'
       mean more than 0.015 ns late, even where the mean had been farther
       early without it (0.06 ns early becomes 0.03 ns late, and removal
       leaves it 0.06 ns early), and the ECO stage has no root delay to
       size once it is gone.
     - low
     - The delay is removed only where it leaves the mean farther from its
       target than before.
     - The tree stage's report of the root delay, run 17.
   * - 95
     - The block's repair rounds kept round 1 even where it missed hold,
       when no later round had better setup.
     - low
     - Only a round that meets hold is kept, the stage fails if none
       does, and the rounds stop once one changes neither slack.
     - The ECO stage's log of the block, run 17.
   * - 96
     - The finish stage read the constraints before the scaled wires, so
       its port budgets counted from another register than sign-off's
       (0.056 ns later at slow), and the ECO's setup margin of 0.15 ns
       had been widened for that difference.
     - low
     - The finish stage reads the constraints again on the scaled wires.
       The margin is kept at 0.15 ns, fitted on release 3.1's runs and
       larger than that cause now needs.
     - Port budgets at the finish against sign-off's, run 17.

That review also found sound: the ECO stage's correction of each pin's
estimate by its own extracted error (the last pass predicted the finish
within -0.004 to +0.015 ns), pin moves kept inside their own gated branch
and within the cells' fanout limit of 8, the guard that keeps a pattern
out of a buffer removal, the block's clock branch tied to the port ahead
of the root delay, hold in the trials above release 3.0's at both levels,
flat timing opening only gates with a test enable (every gate of both
netlists has one), nothing opened in ``func`` or ``bist`` where
``scan_en`` is held at 0, and the one Liberty set in the latency, table and
power scripts. It did not read the placement scripts or build a layout.
The changes made after that review and before the layouts of record (the
ECO stage cutting the root's delay chain, the block's leaf clusters of
100 um and its two alignment passes, and the partition's ECO stage holding
only the flops' mean) were not reviewed.

Register port reset (release 3.3)
---------------------------------

Row 97 was found after release 3.2 by working a register write through a
register port reset that falls in the cycle in which the core performs it.
Rows 98 to 101 come from one reviewer who had no part in the change and
read it, the plan's resets, the interface and the register port's RTL
against the requirements, and timed release 3.2's routed top with the
timer's clear-to-output arcs turned on.

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 25 17

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 97
     - ``reg_rst_n`` falls a few hundred picoseconds before the ``clk``
       edge that ends the cycle in which a write of ``GRID_STEP`` is
       performed. The clk synchronizer had the pin as its asynchronous
       clear, so the pending access fell at once and its enable reached
       each load after that load's own delay: some registers took the
       write and others not, the gate latch of ``GRID_STEP`` could close
       on a changing enable, and the acknowledge could miss a performed
       access (repeated after the reset, so a ``COMMAND`` clear was then
       refused) or take a dropped one.
     - high
     - The clk synchronizer takes ``reg_rst_n`` as data with no clear, as
       ``rst_n``'s does.
     - The register port reset's timing simulation on the final netlist
       with the layout's delays, stepping the fall through the cycle of a
       ``GRID_STEP`` write and a clear, on release 3.2 (fails) and 3.3
       (passes), run 18.
   * - 98
     - With the synchronizer mended, the pending access was still cleared
       asynchronously from its output. Static timing leaves the
       clear-to-output arc off, so the cycle after that clear was never
       timed. With the arc on, release 3.2's routed top gives six read
       data bits at -0.22 ns at slow, and the delay generator's element
       registers, the words' gate enables and the acknowledge at +0.55 to
       +1.60 ns with nothing to hold those margins.
     - medium
     - The pending access is cleared synchronously, so every path from it
       is an ordinary ``clk`` path, and the reset acts at the third edge
       that samples it low.
     - Sign-off's setup and hold on the rebuilt block, run 18.
   * - 99
     - At power-up with ``clk`` stopped, ``reg_rst_n`` held 80 ns and
       released, then ``clk`` started: nothing clears the pending access
       any more, so an access could be performed from its power-up value.
     - medium
     - The interface requires ``clk`` to run while either reset is
       asserted, and gives ``reg_rst_n`` a minimum of 3 ``clk`` cycles
       beside its 4 ``reg_clk`` cycles.
     - The reset check on the final netlists holds both clocks running
       through both resets, run 18.
   * - 100
     - The plan's list of the pending access's loads left out the read
       data and the delay generator's element reads, the two worst end
       points of row 98, and the top's constraints called both resets
       asserted asynchronously.
     - low
     - Both texts corrected.
     - None needed.
   * - 101
     - The plan listed the register port among release 3.1's gated
       registers, but it has no clock gate.
     - low
     - The sentence corrected.
     - None needed.

That review also found sound: in ``clk`` the pending access is the only
register that this reset clears, and in ``reg_clk`` the reset clears the
37 registers of the handshake together, which feed only each other and the
ports. An access cut at each edge of the reset is either dropped and taken
again from the held request, or performed whole and acknowledged again
after the reset. The asynchronous-input bound covers the synchronizer's
data input, and the new crossing entry comes ahead of the reset entry. It
did not read the integration notes, the partitions or most of the
testbench, and ran no timing at the fast corner.
