Design review
=============

The plan was reviewed against the requirements before design work began,
by working concrete cases through it and recomputing its budgets. Each fault
below was shown with a failing case and has been fixed in ``plan.rst`` or
``interface.rst``. No requirement was eased. Rows 1 to 10 come from the
first review, rows 11 to 13 from a second review of the plan, rows 14 to
17 from synthesis, placement, reading the RTL and the locked limits, and
the rows after them from a review of the floorplan for the 62% outline.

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

The reviews also recomputed and found sound: the 3.5:1 outline and its
arithmetic, the tap positions, pin pitches, map times at 4 and 2 lanes, the
4-cycle rule from a partition to the reducer, the port budgets, the macros'
input setup, the widths up to the 64-bit energies, and the channel mapping
of the mirrored partitions. They also called the IR split sound, which row 16
corrects: the split must be judged at the virus power, with the 1.15
factor taken out.
