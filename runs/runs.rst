Runs
====

Timing is at ``slow_1p08V_125C`` in the functional mode for placed rows
(no clock tree, so hold is not judged), and over the slow and fast corners
on extracted wires for routed rows. Overflow is the global router's; DRC is
the router's own count of violations, or the sign-off's where it ran.

=== ========================= ======= ======== ======== ======== ======== ============ ====== =========================================
#   run                       commit  stage    WNS (ns) TNS (ns) hold     overflow     DRC    utilization
=== ========================= ======= ======== ======== ======== ======== ============ ====== =========================================
1   first placement, part     e7fa223 placed   +0.27    0.00     not run  7.7% gcells  no run 63.5%
1   first placement, top      e7fa223 placed   -5.44    -768     not run  26.7% gcells no run 97.1% top region
2   strips, 922 um part       317ed6b placed   +0.45    0.00     not run  not run      no run 54.4%
2   top, 845 um region        317ed6b placed   -5.76    -363     not run  not run      no run 96.0% top region
3   slot outline, part        123ed8e placed   +0.60    0.00     not run  29 edges     no run 58.4%
3   slot outline, top         123ed8e placed   -0.63    -1.03    not run  40,934 edges no run 76.7% top region, 61.1% block
4   first route, part         6fdff13 GDS      +0.38    0.00     +0.09    330 edges    0      58.4% placed
5   sign-off fixes, part      453409a GDS      +0.48    0.00     +0.09    498 edges    0      62.9%
5   smaller top, block        453409a GDS      -1.52    -140.6   +0.09    79 edges     10     66.4% top region
6   test inputs held, part    43299a8 sign-off +0.61    0.00     +0.086   498 edges    0      62.9%, SIGNOFF PASS
6   test inputs held, block   43299a8 sign-off -0.115   -0.27    not read 71 edges     0      69.0% top region, SIGNOFF FAIL
7   lead and margin, part     a135e45 GDS      +0.31    0.00     +0.10    509 edges    0      63.1%
7   lead and margin, block    a135e45 GDS      +0.35    0.00     +0.10    64 edges     0      69.0% top region, 59.2% block
8   62% outline, 12.6 strips  5b80990 global   not run  not run  not run  46,132 edges no run every port buffered, top diodes
8   62% outline, short part   5b80990 global   not run  not run  not run  1,841 edges  no run partition 1,285.62 um tall
8   62% outline, part         5b80990 GDS      +0.54    0.00     +0.10    1,282 edges  0      63.6%
8   62% outline, block        5b80990 GDS      +0.41    0.00     +0.06    80 edges     0      68.7% top region, 62.4% block
8   62% outline, sign-off     fbc11d8 sign-off not read not read not read as above      0      part FAIL (fanout 9), block FAIL (port_buffers)
8   strips 9.24 / 15.96, part ec14763 GDS      +0.53    0.00     +0.10    1,282 edges  0      63.8%
8   strips 9.24 / 15.96       ec14763 GDS      +0.44    0.00     +0.10    182 edges    0      69.1% top region, 62.9% block
9   Metal5 every 8 rows       9746785 GDS      +0.30    0.00     +0.10    not read     0      IR 6.96 / 7.03 mV (was 7.25 / 7.25)
9   TopMetal1 5 um in region  1987fd3 GDS      +0.32    0.00     +0.09    not read     0      IR 5.48 / 5.44 mV
10  clean make signoff, part  1987fd3 sign-off not read not read not read not read     0      refused: --release with --record
10  clean make signoff        952ea6a sign-off +0.100   0.00     +0.086   not read     260    part PASS, block FAIL (NW.b1)
10  clean make signoff        5a099d7 sign-off not read not read not read not read     0      part PASS, block FAIL (309 fF)
10  clean make signoff, part  d08dae2 sign-off +0.473   0.00     +0.078   not read     0      SIGNOFF PASS, release PASS
10  clean make signoff, block d08dae2 sign-off +0.089   0.00     +0.090   not read     0      SIGNOFF PASS
9   TopMetal1 10 um, part     0deec1c GDS      +0.35    0.00     +0.10    670 edges    0      IR 8.71 / 8.09 mV (was 10.38 / 9.97)
10  release sequence          cd646f3 sign-off not read not read not read not read     0      part PASS; stopped in the block's DRC
10  release 1.0, part         e710d92 sign-off +0.411   0.00     +0.082   not read     0      SIGNOFF PASS, release PASS
10  release 1.0, block        e710d92 sign-off +0.184   0.00     +0.081   not read     0      SIGNOFF PASS, release PASS
11  ECO 1, keys only          working patch    not run  not run  not run  not run      no run 3,214 changed end points (refused)
11  ECO 1, signatures only    working ECO      +0.268   0.00     +0.101   not read     0      NOT-EQUIVALENT (reg_rdata[19], [18])
11  ECO 1, flops by all pins  working ECO      -0.766   -0.77    +0.101   not read     0      map_saturated[0] far from its D logic
11  ECO 1, clean make signoff d86d528 sign-off +0.087   0.00     +0.081   not read     0      three PASS; own check bugs, exit 2
11  release 1.1, ECO block    a2b7647 sign-off +0.087   0.00     +0.081   not read     0      SIGNOFF PASS, release PASS (a first try alone failed)
12  spares 19 cells, part     working GDS      +0.430   0.00     +0.090   1,353 tracks 0      64.27%, farthest cell 143.1 um
12  spares 19 cells, block    working GDS      +0.356   0.00     +0.102   not read     0      69.56% top region, farthest cell 202.1 um
12  spares 21 cells, block    working GDS      +0.365   0.00     +0.096   not read     0      70.07% top region
12  scan_en setup left out    working GDS      +0.428   0.00     +0.093   not read     0      70.27% top region, partition 64.36%
12  spares free for the tree  0ef9fbd sign-off +0.188   0.00     +0.0805  not read     0      part 63.87%, top region 69.68%, both PASS
12  clean run, flat rule      7b9c1f1 sign-off +0.188   0.00     +0.0805  1,552 tracks 0      both PASS; flat timing failed at fast (10 scan ports)
12  release 2.0               709f804 sign-off +0.188   0.00     +0.0805  1,552 tracks 0      both SIGNOFF PASS, release PASS
13  shift, clocks apart, 2.0  working sign-off +0.188   0.00     +0.0805  not read     -      block constrained FAIL: scan_en across clocks
13  shift, clocks related     working sign-off +0.188   0.00     +0.0805  not read     -      timing and crossings PASS at both levels
13  ECO 2 first, 4 taps       working sign-off +0.188   0.00     +0.0805  not read     -      frozen, equiv, rtl PASS; two taps at fanout 9
13  release 2.1, ECO block    f079080 sign-off +0.188   0.00     +0.0805  not read     0      three SIGNOFF PASS, release PASS
14  2.1 at 6.25 ns, part      f079080 sign-off +0.198   0.00     +0.084   1,552 tracks 0      re-timed only; timing PASS
14  2.1 at 6.25 ns, block     f079080 sign-off -0.228   -0.446   +0.0805  not read     0      ECO block re-timed; 4 end points fail
14  first 6.25 ns, part       2308b2d sign-off -0.116   -0.116   +0.086   2,852 tracks 0      64.4%; bank input driver in strip A
14  first 6.25 ns, block      2308b2d sign-off -0.090   -0.239   not read 225 tracks   0      69.90% top region; slew 2.59 ns
14  column free, part         working global   -0.055   -0.144   +0.077   1,665 tracks no run flow's route stage, nominal wires
14  column free, moves, part  fbff125 sign-off +0.020   0.00     +0.086   1,744 tracks 0      64.6%
14  output shift reg, block   07c2811 sign-off -0.167   -0.511   not read 432 tracks   0      shift_amount to rmw_add; flow +0.11
14  scaled wires, part        02e62fc sign-off +0.145   0.00     +0.090   1,744 tracks 0      64.67%
14  scaled wires, block       02e62fc sign-off +0.136   0.00     +0.0749  414 tracks   0      69.72% top region; flat +0.136
14  release 3.0, clean run    02e62fc sign-off +0.136   0.00     +0.0749  1,744 / 414  0      both SIGNOFF PASS at 6.25 ns, every own check
14  input band 7 rows         working GDS      -0.056   -0.065   +0.095   1,166 / 282  0      not taken: block map bank 2 read
15  3.0 rebuilt, pin files    d3a449a GDS      +0.102   0.00     +0.097   1,744 / 414  0      equal to 02e62fc but pins FIXED
15  tree leaf 100 um, part    working sign-off +0.132   0.00     +0.091   not read     -      86.41 mW in the map; insertion -0.30 ns
15  tree leaf 150 um, part    working GDS      not read not read not read not read     -      86.53 mW in the map
15  sizing recovery, part     working sign-off +0.063   0.00     +0.090   not read     -      87.05 mW in the map
15  partition gates           working sign-off +0.148   0.00     +0.095   not read     -      64.43%; 82.16 mW; insertion -0.395 ns
15  top gates                 working sign-off -0.273   not read +0.108   not read     -      70.03% top region; own cells 72.05 mW
16  all 57 block gates        working GDS      -2.239   -61.28   +0.111   962 / 679    0      flow's finish; 70.26% top region
16  37 block gates, part      working GDS      +0.134   0.00     +0.101   962 tracks   0      81.09 mW in the map; 260 clock rows off
16  37 block gates, block     working GDS      +0.040   0.00     +0.104   98 tracks    0      393.59 mW in the map
16  release 3.1, part         b0a095b sign-off +0.156   0.00     +0.0827  962 tracks   0      65.04%; 81.085 mW; SIGNOFF PASS
16  release 3.1, block        b0a095b sign-off +0.099   0.00     +0.0891  98 tracks    0      69.94% top region; 393.59 mW; PASS
16  tree aligned, part        b694f0b GDS      +0.150   0.00     +0.104   913 tracks   0      81.254 mW; 14 / 3 clock rows off
16  tree aligned, block       b694f0b GDS      +0.102   0.00     +0.094   143 tracks   0      flow's finish; 75 / 10 clock rows off
17  pins aligned x4, part     working GDS      +0.150   0.00     +0.103   not read     0      81.514 mW; 10 / 55 clock rows off
17  mean only, part           working GDS      +0.070   0.00     +0.102   not read     0      81.162 mW; 129 / 94 clock rows off
17  root chain cut, block     working GDS      +0.105   0.00     +0.129   91 tracks    0      70.02% top region; 40 / 12 rows off
17  100 um leaves, block      f7f9776 GDS      +0.104   0.00     +0.114   125 tracks   0      69.80% top region; 57 / 19 rows off
17  release 3.2, part         4dc3b2c sign-off +0.074   0.00     +0.102   911 tracks   0      65.10%; 81.162 mW; SIGNOFF PASS
17  release 3.2, block        4dc3b2c sign-off +0.163   0.00     +0.124   220 tracks   0      70.17% top region; 394.92 mW; PASS
18  reset mend, block         2894364 GDS      +0.103   0.00     +0.127   not read     0      clock slew 155.9 ps at typical; stopped
18  slew walk, all limits     a388544 ECO      not run  not run  not run  not read     52     extraction refused, 27 buffers sized
18  slew walk, 0.20 ns        4a7db10 ECO      not run  not run  not run  not read     40     extraction refused, 7 buffers sized
18  slew walk of its own      4e9151c ECO      not run  not run  not run  not read     33     extraction refused, 7 buffers sized
18  release 3.3, part         1b995d2 sign-off +0.074   0.00     +0.102   911 tracks   0      65.10%; 81.162 mW; SIGNOFF PASS
18  release 3.3, block        1b995d2 sign-off +0.133   0.00     +0.128   1,180 tracks 0      70.32% top region; 394.47 mW; FAIL (clocks)
19  slew-kept tree, block     working ECO      not run  not run  not run  1,146 tracks 68     extraction refused, 639 connections rewired
19  stage after ECO, block    working GDS      +0.090   0.00     +0.113   1,180 tracks 0      3 buffers sized; spread 0.535 ns slow
19  release 3.4, part         d036c67 sign-off +0.074   0.00     +0.102   911 tracks   0      65.10%; 81.162 mW; SIGNOFF PASS
19  release 3.4, block        6723429 sign-off +0.132   0.00     +0.112   1,180 tracks 0      70.32% top region; 394.48 mW; PASS
=== ========================= ======= ======== ======== ======== ======== ============ ====== =========================================

Overflow of routed rows is the global route's last count; detailed routing
closed every one of them. DRC is the router's count after detailed routing,
and for sign-off rows the sign-off's DRC, which found no marker at the
partition.

Records: ``01_first_placement.rst``, ``02_bench_build.rst``,
``03_mutants.rst``, ``04_slot_outline.rst``, ``05_partition_to_gds.rst``,
``06_block_to_gds.rst``, ``07_signoff_both_levels.rst``,
``08_outline_62.rst``, ``09_power_virus_ir.rst``, ``10_release.rst``,
``11_eco_saturation_flags.rst``, ``12_release_2_0.rst``,
``13_release_2_1.rst``, ``14_release_3_0.rst``,
``15_power_baseline.rst``, ``16_release_3_1.rst``, ``17_release_3_2.rst``,
``18_register_port_reset.rst`` and ``19_clock_slew_stage.rst``. Rows marked
``working`` ran on uncommitted versions of the scripts, which the record of
their run describes. Sign-off figures of the last recorded run are in
``signoff.csv`` (those of ECO 1's block stay in it at commit ``a2b7647``),
and the verdict lines of each in ``signoff/``.
