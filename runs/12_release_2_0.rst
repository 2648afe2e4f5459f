Release 2.0: base revision with spare cells and short scan ports
=================================================================

Release 2.0 is the next tape-out's base revision. It takes release 1.1's
saturation flags into the RTL, adds spare cells to both levels so that a
later fix can be made in the metal layers alone, and wires the partitions'
scan ports short. Both levels were rebuilt with the 1.0 flow and these
changes. The figures below come from ``make signoff``, ``make release`` and
``make handoff`` in a clean clone of commit ``709f804``. Two earlier clean
runs, on commits ``0ef9fbd`` and ``7b9c1f1``, which differ from it only in
checks and pictures, gave the same layouts file for file. The second ended
with exit status 1 on the new rule of the flat timing check, which held
the scan ports off the ten worst setup paths at the fast corner too, where
the half-period port budgets leave them the worst of slacks above 2 ns;
the rule now applies at slow, where setup is closed.

The RTL
-------

``rtl/``, ``tb/``, ``model/`` and ``design.json`` are the tree that ``make
eco-tree`` built from ECO 1's patch at commit ``a2b7647``. ``diff -r``
between that tree (from a clean clone of ``a2b7647``) and this commit's
four is empty. The bench's 11 runs pass at 4 and at 2 lanes, sign-off's
coverage and mutant bars hold at both levels, and ``make formal`` proves
the flags on ``rtl/`` and still refuses the copy where the clear wins
(``DONE (FAIL, rc=2)``).

``make ci`` in a clean clone of ``a2b7647`` passed in 986 s (exit 0), so
that commit still rebuilds release 1.1 and its ECO.

Spare cells
-----------

Each cluster holds 21 cells (``doc/plan.rst``, Spare cells): two
``inv_2``, a ``buf_4``, two ``nand2_1``, a ``nor2_1``, a ``nand3_1``, two
``a21oi_1``, an ``o21ai_1``, an ``a22oi_1``, a ``mux2_1``, a
``dlygate4sd3_1``, two ``sdfrbpq_1`` and six tie cells. The partition has
27 clusters and the block 41, one of them on ``reg_clk``. The stage
(``flow/spares.tcl``) places each cluster in the nearest three rows of its
grid point; every cluster landed within 1.92 um of its point.

=============================== ============ ============
figure                          partition    block
=============================== ============ ============
clusters                        27           41
spare cells                     567          861
design cells, routed            28,392       45,699
spares, share of design cells   2.0%         1.9%
farthest logic cell, routed     144.0 um     146.1 um
cells outside the covered area  0            910, up to 1.8 mm
=============================== ============ ============

The block's cells outside the covered area are the ``afe_`` port buffers
and their hold delays in the north strip over the partitions and the clock
and port buffers of the outer channels.

.. image:: ../doc/images/upam_part_spares.png

.. image:: ../doc/images/upam_top_spares.png

What they cost
--------------

=============================== ============ ============ ============ ============
figure                          partition    partition    block        block
                                1.0          2.0          1.0          2.0
=============================== ============ ============ ============ ============
utilization, level              63.74%       63.87%       62.84%       63.13%
utilization, top region                                   68.99%       69.68%
wire, um                        1,707,646    1,710,480    2,811,947    2,736,322
setup, ns (sign-off)            +0.411       +0.614       +0.184       +0.188
hold, ns (sign-off)             +0.082       +0.084       +0.0807      +0.0805
power, mW (virus, typical)      66.45        66.95        328.56       332.22
IR drop VDD                     0.73%        0.75%        0.45%        0.46%
IR drop VSS                     0.67%        0.70%        0.45%        0.46%
=============================== ============ ============ ============ ============

Three changes found on the way keep the cost this low. The first routed runs
came to 70.07% and then 70.27% in the top region, over the floorplan
check's limit:

* With the clusters fixed through clock tree synthesis, the tree builder
  split its leaves around them. At the block it built 2,075 leaf buffers
  with the spares, 1,833 with the spares' flops unclocked, and 1,574 with
  no spares at all; released before the tree, 1,654. The stage now fixes
  them only while detailed placement works around them. The final block's
  tree has 1,797 leaf buffers (1.0: 1,565).
* Layout steps leave ``scan_en`` free so that shift paths get their hold
  repair, and repair had also buffered it for setup against the core
  period, although every sign-off mode holds it constant. The layout
  constraints now leave its setup paths out, which took 8,000 um2 of
  buffers out of the partition.
* The partition's global route ended over the adjusted capacity as in 1.0
  (1,353 tracks in the first run with spares and 1,552 in the release,
  against 1,292, in the inner column and the input band), and the router
  reported the first of these as an error. The route stage goes on, and the
  detailed router finished with no violation at both levels (the block's
  global route ended 146 tracks over).

Where a figure is below release 1.0's:

* Block hold, +0.0805 ns against +0.0807 ns: ``u_comb.harmonic[0]`` to
  ``u_energy.energy_harmonic[63]`` at fast. Hold repair aims at 0.1 ns on
  the flow's wires and sign-off's fast extraction reads about 20 ps less,
  as in 1.0 (there ``u_comb.harmonic[34]`` to ``u_comb.chain_two[123]``).
* Partition drop, 0.748% against 0.73% on VDD (8.98 mV), at
  (790.0, 106.3) um: the inner column beside bank 3, the warmest spot of
  1.0 too, where the column's spare cluster and the tree's buffer
  ``clkbuf_8_43__f_clk`` now sit. At the outer pair's tap the worst is
  8.56 mV (0.71%).
* Block drop, 5.53 mV on VDD (0.46%) against 5.34 mV, at
  (2,436.0, 98.4) um, the leaf buffer beside the cluster at grid point
  (2,433.6, 98.7). Virus power rose by 3.7 mW with the spares' clock
  leaves.
* At 1.15 times the virus power the rails come to 8.98 x 1.15 + 5.53 x 1.15
  = 16.7 mV on VDD and 8.38 x 1.15 + 5.55 x 1.15 = 16.0 mV on VSS, against
  24 mV (1.0: 16.2 and 15.5 mV).

Scan ports
----------

The partitions' scan pins moved to their inner edge above the south band,
the block's ports under the channels, and each chain starts and ends on
the flop nearest its pins (``doc/plan.rst``, Scan ports). ``make
scan-nets`` measures every net from a port through its buffers to the
partition's pin on the routed block:

=================== ============ ============ ============
nets                1.0, um      2.0, um      longest 2.0
=================== ============ ============ ============
16 ``scan_in``      11,203.05    1,321.65     ``scan_in[3]``, 97.2
16 ``scan_out``     10,872.30    1,306.15     ``scan_out[7]``, 103.5
all 32              22,075.35    2,627.80
=================== ============ ============ ============

In 1.0 ``scan_in[0]`` alone took 1,617 um through five buffers; in 2.0
each port takes one to four buffers (port buffer and hold delays) and 66 to
104 um.

The ten worst ``func`` setup end points of the flat block at slow (``make
flat-timing``, which now fails if a scan port is among them) are the map
banks' read-modify-write paths and one comb path, from +0.188 ns
(``u_map_banks.g_bank[2].u_sram.dout_reg[9]`` to ``pin_din[36]``) to
+0.511 ns. In 1.0 the worst was ``scan_in[0]`` into partition 0 at
+0.184 ns. The scan ports' best setup slack in ``func`` is now +0.707 ns
(port to partition) and +1.965 ns (partition to port).

Sign-off
--------

The clean ``make signoff`` gave SIGNOFF PASS for ``upam_part`` (28 checks)
and ``upam_top`` (30 checks), and every project check passed: flow check,
no TopMetal2, skew (partition 0.373 ns slow, 0.154 ns fast; block 0.426 ns
and 0.239 ns), flat timing in every mode and corner, utilization, drop
maps, spares (27 and 41 complete clusters), scan nets, scan shift through
every chain (4 and 24 chains, spare flops counted apart), reset check,
equivalence of both final netlists (EQUIVALENT, the fault case refused) and
the flags' bounded proof. DRC, LVS and antennas are clean at both levels.
The run took 3,732 s and ended with exit status 0.

In the same clone ``make release`` then passed the release runs of both
levels: ``upam_part`` 29 checks with 15 figures compared with the record,
``upam_top`` 31 checks with 16 figures compared (1,344 s). ``make
handoff`` built the 2.0 views and read every one back (READBACK PASS,
10 steps, 101 s); the integration notes give its tap currents and clock
latencies. Verdict lines are in ``signoff/709f804_*.txt``.

CI (``.ci/run`` with an empty ``HOME``) passed on commit ``5eb7b43`` in
1,064 s.
