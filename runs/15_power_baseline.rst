Power baseline of releases 2.1 and 3.0 (release 3.1, first step)
================================================================

Release 3.1 will bring the 160 MHz block back inside release 2.1's power.
Before any bound is set, this run measures both releases the way the chip
draws power: on an inner copy of the partition and over the map window of
the virus run, beside the whole-run figures recorded so far. It also fixes
every pin at its release 3.0 place and tries the first levers in working
copies. Nothing here changed the RTL or the layouts of release 3.0. The
plan's section ``Power recovery`` gives the reasoning, the register-group
tables and the levers.

The measures
------------

Release 3.0 is the clean build of ``02e62fc``, and release 2.1 that of
``f079080`` (release 2.0's partition and the ECO block). Each was measured
with ``signoff run --only power,ir``, each run with its own ``--out``, in a
checkout of its own commit with this record's window and copy settings. On
release 3.0 the same runs come from ``make power-measures`` in this tree,
whose layouts, rebuilt with the pin files, equal 3.0's (below), and they
repeat the working figures to the last digit.

* Copy. ``-D copy_design=build/designs/upam_part_inner.json`` points the
  partition's bench at ``u_part1``. The default stays ``u_part0``.
* Window. ``scripts/map_window.sv``, bound into the unchanged bench, prints
  the edges of ``map_busy``. The virus run's 64-pixel map runs from
  15,165.625 to 118,040.625 ns at 6.25 ns and from 15,588.441 to
  125,304.135 ns at 6.666 ns (16,460 cycles at both, 64 x 256 + 76). The
  probes' one-pixel map that follows it is left out.
* Block. The block counts each partition with the power of the partition
  run of the same measure (``power.macro_mw``). Sign-off does the same with
  the partition's own run in ``make signoff``, and the recorded block
  figures come out again exactly (353.298 and 332.2175 mW).

Figures
-------

Typical corner, ``func``, virus run, release 2.1 / release 3.0. Drop is VDD
and VSS at the run's power, fed at the inner pair's tap for the partition
and at the six taps for the block.

================= =============== ============= ============= ============= ============= ============= ============= ===========================
copy, window      power, mW       clock         sequential    combin.       macro         internal      switching     drop VDD, VSS, %
================= =============== ============= ============= ============= ============= ============= ============= ===========================
partition, 0, run 66.95 / 71.42   8.25 / 9.30   26.19 / 27.86 11.72 / 12.31 20.79 / 21.94 51.63 / 55.20 15.31 / 16.21 0.748, 0.698 / 0.809, 0.754
partition, 0, map 80.68 / 86.32   8.40 / 9.42   28.61 / 30.51 14.09 / 14.85 29.58 / 31.54 63.11 / 67.72 17.55 / 18.59 0.865, 0.816 / 0.942, 0.883
partition, 1, run 67.47 / 71.99   8.25 / 9.30   26.47 / 28.17 11.96 / 12.57 20.79 / 21.94 51.75 / 55.34 15.72 / 16.64 0.761, 0.709 / 0.816, 0.763
partition, 1, map 81.37 / 87.09   8.40 / 9.42   29.02 / 30.96 14.38 / 15.17 29.58 / 31.54 63.32 / 67.97 18.05 / 19.12 0.883, 0.830 / 0.952, 0.895
block, 0, run     332.22 / 353.30 12.85 / 12.15 39.67 / 42.35 11.84 / 13.08 267.9 / 285.7 46.30 / 48.02 18.12 / 19.60 0.461, 0.463 / 0.493, 0.498
block, 0, map     394.98 / 421.60 13.56 / 12.88 44.40 / 47.55 14.27 / 15.85 322.7 / 345.3 51.40 / 53.57 20.86 / 22.73 0.524, 0.522 / 0.560, 0.562
block, 1, run     334.31 / 355.58 12.85 / 12.15 39.67 / 42.35 11.84 / 13.08 269.9 / 288.0 46.30 / 48.02 18.12 / 19.60 0.461, 0.463 / 0.493, 0.498
block, 1, map     397.77 / 424.67 13.56 / 12.88 44.40 / 47.55 14.27 / 15.85 325.5 / 348.4 51.40 / 53.57 20.86 / 22.73 0.524, 0.522 / 0.560, 0.562
================= =============== ============= ============= ============= ============= ============= ============= ===========================

Leakage is 0.0069 to 0.0070 mW in a partition and 0.0117 mW in the block's
own cells throughout. The window (``workload_ns``) is 134.857 us (run) and
109.716 us (map) at 6.666 ns, and 127.097 and 102.875 us at 6.25 ns. The
block's clock, sequential, combinational, internal and switching figures
are its own cells, and its macro figure is its three map banks plus four
times the partition's. Its drop does not move with the partition's figure
(0.49275% with either copy), because each partition's current enters at
its own tap, where the analysis holds the supply ideal.

Proposed bounds, release 2.1 on the inner copy:

=============== ========== ========== ====================
window          partition  block      release 3.0
=============== ========== ========== ====================
map             81.37 mW   397.77 mW  87.09 / 424.67 mW
whole run       67.47 mW   334.31 mW  71.99 / 355.58 mW
=============== ========== ========== ====================

Release 3.0 is 5.72 mW (7.0%) over in a partition and 26.90 mW (6.8%) over
at the block in the map window, about the clocks' ratio of 6.7%. With the
reserves (0.1 mW a partition, and 0.3 mW at the block on top of the four
partitions'), release 3.1's targets are 81.27 and 397.07 mW.

What changed against the recorded figures
-----------------------------------------

The recorded figures (``u_part0``, whole run) came out again exactly at
both releases. The inner copy adds 0.52 mW (2.1) and 0.57 mW (3.0) on the
whole run and 0.70 and 0.77 mW in the map, all in sequential and switching
power: the relay's 200 data flops load about once in four cycles in
``u_part1`` and never in ``u_part0``. The map window adds 21% to the
partition and 19% to the block, most of it in the RF banks, 31.54 mW in
the map against 21.94 mW over the run.

The windows do not add up to the whole run. Over the run the banks get
2,789 nJ, less than the 3,245 nJ of the map alone. The kit's Liberty
conditions the banks' read energy on ``A_MEN & A_REN & !A_WEN``, and the
power analysis multiplies the three pins' duty cycles as if they were
independent. Each enable is high about 81% of the run, at the same time,
so the product counts about two thirds of the reads. In the map window the
enables are high in every cycle and the figure equals the reads' energy
(4 x 16,384 x 49.63 pJ over 102.875 us is 31.62 mW, measured 31.54 mW).
Whole-run figures are therefore low, and the bound is set on the map.

Drop at the map window's power
------------------------------

On the inner copy, release 3.0's partition drops 11.42 mV (0.952%) on VDD
and 10.74 mV (0.895%) on VSS, and the block 6.72 mV (0.560%) and 6.75 mV
(0.562%). The shares of 1.0% and 0.7% hold at the run's own power (plan,
IR budget), so both levels pass at the map's power too, the partition with
0.05% to spare. At 1.15 times, VDD adds to 20.9 mV and VSS to 20.1 mV,
against 24 mV. No verdict of release 3.0 changes, and no miss is listed.
The outer copy fed at the outer pair's tap (``signoff/upam_part_outer_tap.toml``
with the same window, 86.32 mW) drops 0.898% (10.8 mV) on VDD and 0.850% on
VSS, below the inner copy at the inner tap.
The drop maps are ``doc/images/ir_map_upam_part_vdd.png``,
``ir_map_upam_part_vss.png``, ``ir_map_upam_top_vdd.png`` and
``ir_map_upam_top_vss.png``, and release 2.1's, drawn by
``scripts/drop_map.py`` from the same runs on its layouts, are
``doc/images/ir_map_2_1_*.png`` (10.59 and 9.96 mV in the partition, 6.29
and 6.26 mV at the block). The partition's worst drop lies at the inner
edge of its south band, as on release 3.0's whole-run map, and the block's
at the south middle of the top region.

Phases
------

``make power-groups`` also measures release 3.0 over the other phases of
the virus run, at the windows ``make map-window`` prints (power only, inner
copy):

============ ===================== ============= ===============
phase        window, ns            partition, mW block's own, mW
============ ===================== ============= ===============
set-up       500 to 8,903          26.51         28.71
capture      11,066 to 14,622      44.20         29.82
map          15,166 to 118,041     87.09         76.31
readout      118,484 to 123,309    26.56         31.90
============ ===================== ============= ===============

The bench's capture takes 512 samples in 3.56 us, near one a cycle, where
the AFE delivers one every eight cycles at 20 MS/s, so its capture power is
the upper end. In set-up the host writes registers and nothing else runs,
the nearest the run comes to idle. A partition still draws 26.5 mW there,
17.5 mW of it in the clock pins of its 2,540 ungated flops and 8.6 mW in
its tree.

The workload
------------

Sign-off's locked limits fix its power run to the virus, so the workload
(a 512-pixel map at 4 lanes under back-pressure on the readout, 851.3 us at
6.25 ns) is measured by the project's own script, ``make workload-power``
(``scripts/power``). It runs the unchanged bench on both final netlists in
the simulator, writes an activity file at every window edge, takes each
window's difference for each instance, and reads it into the timer with the
kit's typical Liberty and sign-off's typical wires. Windows come from the
RTL bench: the map from ``map_busy``, the capture from the first to the
last ``afe_valid`` (512 cycles), the readout from ``readout_busy``, and
idle from the longest stretch after reset with no busy flag and no sample,
which is the register set-up (199.875 to 8,903.125 ns). The run has no
truly idle stretch.

On the virus run the script agrees with sign-off: ``u_part0`` 71.87 against
71.42 mW (+0.63%) over the whole run, ``u_part1`` 87.55 against 87.09 mW
(+0.53%) in the map, and the block 357.32 mW with each copy at its own
activity, or 355.55 against 353.30 mW (+0.64%) counted as sign-off counts
it. It fails on a missing wire file, a window outside the run and activity
on fewer than 99% of the pins (strip B's cells left out: 89.81%).

================ ============ ============ ============ ============ ============
workload, 3.0    whole run    map          capture      idle         readout
================ ============ ============ ============ ============ ============
window, us       851.317      819.675      3.200        8.703        12.300
``u_part1``, mW  77.36        80.12        46.76        26.69        26.37
block, mW        379.60       392.08       217.09       135.66       138.34
================ ============ ============ ============ ============ ============

The workload's map draws less than the virus's (80.12 against 87.55 mW by
the same script), since its delays spread over a wider range and its banks
read fewer words (26.33 against 31.54 mW). Over a burst period at 800 Hz
(1,250 us: capture 25.6 us, the map 819.7 us, idle for the rest) a
partition averages 61.78 mW and the block 304.01 mW. The bench captures
one sample a cycle where the AFE delivers one in eight cycles, so the
capture counts as idle for 25.6 us plus the bench's capture energy above
idle. Counting the bench's capture power for the whole 25.6 us gives 62.14
and 305.47 mW, and counting the readout (12.3 us, at about idle power)
changes the average by under 0.03 mW.

Pins held at release 3.0's places
---------------------------------

``scripts/pin_file.py`` wrote ``flow/pins/upam_part.pins`` (518 signal pins
and 4 supply shapes) and ``flow/pins/upam_top.pins`` (652 and 20) from
release 3.0's routed DEFs, and the floorplan now places every signal pin
from them, fixed. ``make gds views`` rebuilt both levels from this tree in
346 s. Against release 3.0 the netlists, components, wires, supply nets,
SPEF, SDC, the partition's LEF and Liberty views, the finish reports
(+0.102 / +0.097 ns and +0.099 / +0.100 ns) and the GDS (``gds_compare.py``
SAME at both levels) are equal. The DEFs differ only in the pin lines,
where the pins that release 3.0 placed by load (6 and 148) are now
``FIXED`` instead of ``PLACED`` at the same places. ``make pin-check``
passes both levels and refuses a moved, resized, re-layered, missing and
extra pin, a cut DEF, a file with an unread line, and a floorplan whose
file lacks ``clk``.

Trials
------

Each trial ran in a working copy of this tree and was measured like the
baseline (inner copy, map window, typical corner, sign-off's power and
timing runs with their own ``--out``). None of it is in ``rtl/`` or
``flow/``.

Clock tree. Leaf clusters of 100 um instead of 50 um (``cts_cluster_diameter``)
cut the partition's tree from 1,486 to 888 buffers and its power from 87.09
to 86.41 mW (clock tree 9.28 to 8.59 mW), with sign-off timing at +0.132 /
+0.091 ns and skew 0.264 ns. The mean insertion fell from 2.115 to 1.815 ns,
0.30 ns outside the 0.05 ns that release 3.1 allows, so a delay at the root
must give it back. 150 um gave 86.53 mW (insertion 1.803 ns).

Recovery by sizing. ``repair_timing -recover_power`` in the routed stage, to
the stage's setup margin, sized 306 cells down and saved 0.04 mW (87.05 mW)
while the partition's sign-off setup fell from +0.145 to +0.063 ns.

Partition gates. Gates through the project's wrapper (test enable
``scan_en``) on 510 flops in 16 gates: the RF banks' data inputs (4, on the
strip's capture state), the AFE input register (2), the packer's state (2),
the banks' BIST pin registers and units (4, on BIST busy), the BIST
controller (1), and the status registers (3, on a change of value).
``pin_bist_en`` stays ungated. The locked bench passed 12 of 12 runs at 4
and 2 lanes, every output port of the four partitions matched release
3.0's RTL in every cycle of the 12 runs at 4 lanes, and on the final
netlist the scan shift (4 x 939 flops), the four-state reset check and the
equivalence with its own RTL passed.

=========================== ========== =========== =================
figure                      3.0        gates       gates, second
                                                   synthesis
=========================== ========== =========== =================
power in the map, mW        87.09      82.16       83.58
clock / flops, mW           9.42 /     8.08 /      8.84 / 27.71
                            30.96      27.39
logic / banks, mW           15.17 /    15.15 /     15.49 / 31.54
                            31.54      31.54
drop VDD / VSS, %           0.952 /    0.907 /     0.905 / 0.859
                            0.895      0.845
sign-off setup / hold, ns   +0.145 /   +0.148 /    not run
                            +0.090     +0.095
mean clock insertion, ns    2.115      1.720       1.894
partition utilization       64.67%     64.43%      not run
block rebuilt, flow setup   +0.099 ns  -0.552 ns   -0.469 ns
=========================== ========== =========== =================

The gated groups' flops fell from 3.70 to 0.16 mW (data inputs 1.705 to
0.084, AFE input 0.805 to 0.031, packer 0.268 to 0.002, BIST pins and units
0.439 to 0.022, BIST controller 0.307 to 0.014, status 0.173 to 0.002), and
the new gates and the buffers below them draw 0.04 mW. The rest of the
saving is in the tree, which the tree builder made of inverters once the
new gates were in. That is why the insertion fell by 0.395 ns and why the
block, rebuilt on the new partition's views, missed setup on the map
update (``u_map_banks.shift_amount`` to ``rmw_add``). The second build,
the same function synthesized differently, saved 1.4 mW less, so a trial's
figure carries that spread until the tree is built to release 3.0's
insertion. The worst setup path of the gated partition runs from
``status_in[0]`` into the new status comparator's gate. A further variant
that held the BIST comparator's inputs at 0 while BIST is idle saved
0.04 mW for 361 cells (2,747 um2), dropped its sign-off hold to +0.077 ns
and took the top region to 70.04% in its rebuild, so it was dropped.

Top gates. Gates through the wrapper on the map banks' data, address and
write-half inputs (3, on the next value of ``A_MEN``), their BIST address
and data (3), the readout data (1, on its own load enable, whose
multiplexer goes) and counts (1), the register port's access fields and
read data (2, on their own enables), the configuration registers and the
range count (10, on each register's write strobe), the probe data (1), the
BIST sequencer (2), the partitions' status (4, on a change of value) and
the delay generator's pixel position (2), 29 in all. The locked bench
passed 12 of 12 runs at 4 and 2 lanes and ``make formal`` passed with its
refused copies. The partition was unchanged and rebuilt identical.

============================ ========== =========== ================ ================
figure                       3.0        gates       gates and read   gates without
                                                    registers        BIST pins
============================ ========== =========== ================ ================
own cells in the map, mW     76.31      72.05       71.94            73.21
clock / sequential /         12.88 /    13.21 /     13.80 / 41.97 /  13.75 / 43.47 /
combinational, mW            47.55 /    42.85 /     16.14            15.96
                             15.85      15.95
drop VDD, %                  0.560      0.541       0.562            0.550
top region utilization       69.72%     70.03%      70.87%           70.57%
mean insertion slow / fast,  2.908 /    3.004 /     3.057 / 1.297    2.975 / 1.264
ns                           1.238      1.286
flow setup / hold, ns        +0.099 /   -0.356 /    -0.741 / +0.100  -0.013 / +0.104
                             +0.100     +0.111
sign-off setup / hold, ns    +0.136 /   -0.273 /    not run          -0.034 / +0.088
                             +0.0749    +0.108
============================ ========== =========== ================ ================

The gated flops of the ``gates`` column gave 4.45 mW (map banks' inputs
1.18, configuration and range count 1.03, register port 0.47, BIST
sequencer 0.46, readout data 0.44, delay generator 0.24, map banks' BIST
pins 0.20, partition status 0.18, readout counts 0.14, probe 0.12), and the
tree took back 0.28 mW. With the new gates the tree builder kept to buffer
cells, where release 3.0's tree had 1,332 inverters among its 2,048 cells,
and the finished top region gained 6,000 um2 of clock buffers and
3,237 um2 of hold buffers while its logic lost 4,067 um2. That is why every
variant went over the floorplan check's 70% and moved the insertion. The
``gates`` variant failed sign-off setup on 14 of 17,949 end points (worst
``u_map_banks.shift_amount[4]`` to ``rmw_add[66]``, -0.273 ns) and the
slew limit at map bank 2's ``pin_din[30]`` (2.802 ns against 2.507 ns), and
its map bank 2 read came to +0.141 ns at slow by the flow's wires against
+0.295 ns in release 3.0. Gating the map banks' read registers as well
saved another 1.18 mW but clocked them 0.23 ns late into the map update.
Between two variants that differ by 3 gates the clock power moved by
0.53 mW, about the spread that the partition's trial showed too.

What failed or went unchecked
-----------------------------

* The workload's power and the burst average come from the project's own
  script, not from sign-off, whose locked limits fix the power run to the
  virus. The script reads the kit's Liberty, where sign-off reads the
  flow's copy of it (with that copy ``u_part0`` comes to 70.95 mW, -0.65%).
  It leaves out glitch power, as sign-off does, and starts registers
  without a reset at 0. For 256 flops a partition whose D and Q hold 1 the
  timer reads the D pin's activity as unknown, and the top's readout comes
  out 1.76% under sign-off's. The workload was measured on release 3.0
  only.
* Release 2.1's phases other than the map were not measured.
* The trials changed the RTL in working copies only, and none was signed
  off in full. Their enables are argued exact and the bench and the port
  comparison agree, but no proof of them was run. Equivalence, scan shift
  and the reset check ran only on the partition's trial.
* Every trial layout that added gates moved its level's clock insertion by
  more than 0.05 ns, and the top's went over 70% and failed setup. None of
  them is a candidate for release 3.1 as it stands.
