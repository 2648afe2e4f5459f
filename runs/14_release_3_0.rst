Release 3.0: the 160 MHz speed grade
====================================

Release 3.0 runs ``clk`` at 6.25 ns (160 MHz) at the slow corner in
``func`` and ``bist``, in release 2.1's outline and with its units, banks,
lanes and pins. ``map_done`` is in the RTL (it was ECO 2), the bench is
release 2.1's, and ``clk`` is 6.25 ns in both levels' constraints from
commit ``524daaa``. This record follows the work in order: release 2.1's
layouts re-timed at 6.25 ns, the first 6.25 ns layouts and their misses, the
fix of each, and the sign-off. The plan's section ``Speed grade`` gives the
reasoning and the area budget.

Release 2.1 at 6.25 ns
----------------------

Release 2.1's routed partition and ECO block (the clean build of
``f079080``) were timed by ``signoff run --only timing`` with the
constraints, limits and scan port budgets at 6.25 ns, each with its own
output folder, and by flat timing (``scripts/flat_timing.tcl``, func mode)
on the partitions' netlists and sign-off's wires of that run. Nothing else
was changed.

============================== ============ ============ =====================
level                          setup ns     hold ns      verdict
============================== ============ ============ =====================
partition                      +0.198       +0.084       timing PASS
ECO block                      -0.228       +0.0805      4 of 17,906 end points
                                                         fail, -0.446 ns in all
flat, func slow                -0.228       +0.195       FAIL
flat, func fast                +2.084       +0.080       PASS
============================== ============ ============ =====================

Flat timing found 1,393 setup end points under +0.416 ns (the slack the
period lost) in 38 classes of start and end register, 4 of them negative.
The first rows of ``endpoint_classes.py``'s table (skew is the launch
clock's late arrival against the capture clock's early one, so it carries
both 5% derates; stage and load are the path's slowest cell)::

   worst ns  ends  neg depth skew ns stage ns load fF  start -> end
     -0.228    41    3    16  -0.262    1.370   133.3  map bank dout_reg -> pin_din
     -0.019     1    1    18  -0.280    0.907   106.9  map bank dout_reg -> map_saturated
      0.095     4    0    14  -0.357    1.753   159.6  u_comb.early_one -> u_comb.harmonic
      0.119     3    0    10  -0.329    1.153   189.1  u_core_sync.stage2 -> map bank pin_bist_ren
      0.135    29    0    29  -0.235    0.715   147.6  u_comb.harmonic -> harmonic squarers
      0.198    36    0    30  -0.230    0.424    20.1  strip A element_delay -> pair accumulator
      0.208   408    0     0  -0.112    5.548    34.9  strip B banks A_DOUT -> dout_reg
      0.233    40    0    16  -0.253    0.799    96.9  u_reg_file.output_shift -> rmw_add
      0.291    35    0     3   2.439    1.138   215.3  afe_data -> partition input registers
      0.380    18    0     0  -0.017    5.479    15.0  map banks A_DOUT -> dout_reg

On the ``afe_`` paths the block's port buffer took 0.146 ns from the port
to the partition's pin, inside the 0.3 ns that the partition's 3.3 ns
budget leaves to the block. Each bank's read slack, input hold slack and
lead (mean arrival at its capture flops less its own clock arrival), at
slow and fast:

=========================== ======== ======== ======== ======== ======== ========
bank                        read     hold     lead     read     hold     lead
                            slow     slow     slow     fast     fast     fast
=========================== ======== ======== ======== ======== ======== ========
map banks 0 to 2            +0.379   +0.219   0.294    +3.965   +0.082   0.122
                            to       to       to       to       to       to
                            +0.428   +0.268   0.314    +3.988   +0.104   0.137
strip A bank 0 (each copy)  +0.239   +0.195   0.165    +3.929   +0.086   0.072
strip A bank 1              +0.346   +0.280   0.215    +3.947   +0.084   0.077
strip B bank 0              +0.269   +0.243   0.181    +3.930   +0.104   0.075
strip B bank 1              +0.208   +0.201   0.159    +3.933   +0.097   0.084
=========================== ======== ======== ======== ======== ======== ========

The map update was the one class that failed, by 0.228 ns. It got a cycle
of its own (commit ``2308b2d``): the sum is registered in the energy
register and written one cycle later. The locked bench passed 12 of 12 runs
at 4 and at 2 lanes on it.

The first 6.25 ns layouts
-------------------------

Both levels were built at 6.25 ns from commit ``2308b2d`` and timed by
sign-off (``--only timing``).

Partition, -0.116 ns at sign-off (+0.236 ns in the flow's report)::

   u_strip_b.u_packer.pending -> u_strip_b.g_bank[0].u_bank.pin_din[17]
     _38013_ a22oi_1 at (175.7, 805.1) um, _38014_ inv_2 at (427.7, 805.1) um
     _38014_/Y  359.7 fF  1.015 ns ; pin_din[17] flop at (179.0, 521.6) um

The input multiplexer of a strip B bank sat in strip A, above bank 1, and
drove 360 fF round banks 1 and 2 through the inner column. Its global route
overflowed by 2,852 tracks (1,563 of them on Metal2, 917 on Metal4), nearly
all in the column beside banks 1 and 2 (``congestion_upam_part_first.png``
beside release 2.0's ``congestion_upam_part_2_0.png``). 265 nets had pins
both north of bank 1 and south of bank 2, against 206 in release 2.0, and
540 cells stood in the column beside those banks.

Block, -0.090 ns at sign-off::

   u_reg_file.output_shift[5] -> u_map_banks.rmw_add[28]
     wires of 182, 176 and 176 fF on the way, 0.83 ns on one inv_1

and three bank inputs of map bank 2 at 2.586 ns of slew against 2.507 ns.
The top region measured 69.90% (859,539 um2).

Partition placement
-------------------

Two changes at the partition, each judged at global route:

============================== ============= ========= ========= ======= =======
partition                      overflow      Metal2    Metal4    route   crossing
                               (tracks)                          setup   nets
============================== ============= ========= ========= ======= =======
release 2.0                    1,552         540       458       -       206
first 6.25 ns                  2,852         1,563     917       -0.021  265
column kept free               1,665         737       394       -0.055  275
column free, cells moved       1,744         878       399       +0.200  280
============================== ============= ========= ========= ======= =======

Route setup is the flow's route-stage figure. Keeping the column beside
banks 1 and 2 free of logic at global placement took most of the overflow
away. Moving the cells that the placer left in one strip while most of their
nets reach the other (23 cells, ``flow/place_detail.tcl``) took the bank
input's driver to strip B and brought the route-stage slack to +0.200 ns. A
first form that moved every cell whose loads all lay beyond any bank moved
446 cells into the bands too and left the placement at -2.59 ns (a nor3_1
on 204 fF after legalization), so it was not kept. The count of crossing
nets rises because nets that ended on a cell in the column were not
counted before. The remaining overflow is the crossing itself, about 280
nets through a 77 um column on Metal2 and Metal4, and the turn of the 112
samples from the input band into it (``congestion_upam_part.png``), and
detailed routing clears both (0 violations).

The block's map update, and sign-off's wires
--------------------------------------------

The output shift was registered beside the shifters (commit ``07c2811``).
On the next block sign-off still found -0.167 ns::

   u_map_banks.shift_amount[3] -> u_map_banks.rmw_add[63]
     _46848_ nor2b_1  147.3 fF  1.639 ns

while the flow's own report gave +0.112 ns and its repair had stopped on a
worst path it could not improve. The same layout timed three ways:

================================= ============= ===========================
wires                             worst setup   end point
================================= ============= ===========================
flow's extraction (nominal)       +0.11 ns      rmw_add[63]
the same, capacitance x 1.12      -0.25 ns      rmw_add[63]
sign-off's slow extraction        -0.17 ns      rmw_add[63]
================================= ============= ===========================

Sign-off extracts its slow corner with 12% more capacitance than the
nominal rules and its fast corner with 12% less. The repair on extracted
wires and the final report now read the flow's wires scaled the same way
(``scripts/scale_spef.py``, commit ``02e62fc``), with a margin of 0.1 ns in
place of 0.3 ns. Two other tries at the repair gave nothing: a higher price
of area for slack left the repair where it stopped, and the router's own
forecast of sign-off read the block 4.2 ns short and was dropped.

Release layouts
---------------

Built from commit ``02e62fc``. Sign-off timing alone (``--only
timing,clocks,electrical``) and flat timing on sign-off's wires:

============================== ============ ============ ===================
level                          setup ns     hold ns      note
============================== ============ ============ ===================
partition                      +0.145       +0.090       flow +0.102, +0.097
block                          +0.136       +0.0749      flow +0.099, +0.100
flat, func slow                +0.136       +0.251
flat, func fast                +2.089       +0.075
flat, shift slow and fast      +4.593       +0.075
============================== ============ ============ ===================

Flat timing finds 1,227 end points under +0.416 ns in 24 classes, none
negative. The worst are the shift into the saturation flags (+0.136 ns,
depth 19) and strip A's bank 0 reads (+0.145 ns). Every bank reads with
+0.145 ns or more at slow and +3.80 ns or more at fast, and its inputs hold
with +0.092 ns or more at fast. The strip A bank 0 of each partition has the
least lead, 0.063 ns at slow and -0.030 ns at fast, and still reads with
+0.145 ns and +3.801 ns. Block hold is +0.0749 ns at sign-off, 6 ps under
release 2.0's +0.0805 ns, on ``u_reg_file.g_word[3].word[13]`` into the scan
input of ``u_reg_file.g_word[0].word[24]`` (the flow's hold margin of
0.05 ns on scaled wires). Skew (``make clock-skew``): partition 0.367 ns
at slow and 0.155 ns at fast, block 0.428 ns and 0.178 ns, the banks
leading the registers by 0.175 ns on average at slow in a partition and
0.164 ns over the block. Utilization: partition
64.67%, top region 69.72% (857,308 um2 of 1,229,652 um2). Global-route
overflow: partition 1,744 tracks, block 414 tracks around the map logic
between map banks 1 and 2 (182 in release 2.0), with 0 router violations at
both levels.

Sign-off
--------

One ``make signoff`` in a clean clone of commit ``02e62fc`` (its build
folder empty at the start) rebuilt both levels, whose DEFs came out equal
byte for byte to the working build's, and passed with exit status 0 in
4,012 s. Verdict lines are in ``signoff/02e62fc_upam_part.txt`` and
``signoff/02e62fc_upam_top.txt`` beside this record::

   SIGNOFF PASS upam_part: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS upam_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The clone sits outside the checkout's folder, so no lock was compared
there; ``signoff lock`` in the working checkout passes (8 locked files).

============================= =================== ===================
figure                        partition           block
============================= =================== ===================
setup, hold at sign-off       +0.145, +0.090 ns   +0.136, +0.0749 ns
power, virus run (typical)    71.4 mW             353.3 mW
static drop, VDD and VSS      9.71, 9.04 mV       5.91, 5.98 mV
                              (0.81%, 0.75%)      (0.49%, 0.50%)
drop at the outer pair's tap  9.28 mV (0.77%)
cells at synthesis            23,419              37,486
coverage, lines and branches  100%, 100%          100%, 100%
mutants caught, all, control  90%, 85%            96.7%, 90%
DRC, LVS, antenna             pass                pass
============================= =================== ===================

At 1.15 times the virus power the two levels' drops add to 18.0 mV on VDD
and 17.3 mV on VSS, against 24 mV (16.7 and 16.0 mV in release 2.1). The
project's checks in the same run::

   PASS skew upam_part slow / fast, PASS skew upam_top slow / fast
   PASS flat func  slow setup WNS    0.136 TNS      0.000 hold WNS    0.251 TNS      0.000
   PASS flat func  fast setup WNS    2.089 TNS      0.000 hold WNS    0.075 TNS      0.000
   PASS flat shift fast setup WNS    5.637 TNS      0.000 hold WNS    0.075 TNS      0.000
   PASS utilization of every routed region at most 70.0%
   spares  27 clusters complete, farthest logic cell 144.0 um (partition)
   spares  41 clusters complete, farthest logic cell 144.8 um (block)
   PASS scan nets: 2339.1 um, at most 3000 um
   SCAN SHIFT PASS: 4 chains, 3820 cycles / 24 chains, 4736 cycles
   RESET X PASS: no control output unknown in 256 cycles after reset
   Verdict: EQUIVALENT (exit 0), both levels; the fault case NOT-EQUIVALENT
   flag_rules and map_done_rules DONE (PASS, rc=0); clear-wins copies DONE (FAIL, rc=2)

Every bad input that ``make signoff`` feeds the project's checks was refused,
including the three new ones (a cut congestion report, a path file without
checks, a SPEF with an unread capacitance line). The top's chains hold at
most 1,168 flops, the partition's 939. The mutant draws found the nine
survivors that ``tb/README.rst`` already lists, and no new one.

The locked bench runs at 4 lanes in sign-off and CI. ``make bench LANES=2``
on the release RTL passed 12 of 12 runs at 6.25 ns as well. The release runs
of ``make release`` in the same clone passed (``upam_part`` 28 checks,
``upam_top`` 30, every recorded figure compared; ``signoff/02e62fc_*_release.txt``),
and ``make handoff`` built and read back every view (READBACK PASS, 10
steps, 88 s), with the tap currents that ``doc/integration.rst`` gives.

After the release: a taller input band
--------------------------------------

A working copy with the partition's input band at 7 rows in place of 5
(34.02 um, the strips 3.78 um shorter each) was built to both levels after
the release runs. The partition's global route fell to 1,166 tracks (Metal2
535, Metal3 285, Metal4 255, Metal5 91), below release 2.1's 1,552, its
detailed route needed 23 s and its final setup on scaled wires was
+0.171 ns (utilization 64.90%). But the partition's mean clock insertion
fell from 2.115 to 1.935 ns, the block's tree was built again against it,
and the block then ended at -0.056 ns in the flow on a read of map bank 2
(``A_DOUT`` into ``dout_reg[27]``), a path that sizing cannot mend. It was
not taken into release 3.0, whose block would need its map banks' lead
scheduled again, with a full sign-off, for it. It is the next step for the
partition's overflow.
