Outline at the slot's size
==========================

After the partition split into strips and the wrappers lost their constant
pin registers, the partition placed at 54.4% (446,473 um2 of cells) with
+0.45 ns, while the top region stayed at 96% and -5.76 ns. About 70% of
the partition's growth from synthesis (369,550 um2) was the scan swap. The
rest was buffering, mostly a scan_en tree of 833 buffers: the placement
stages timed scan_en and test_mode at the functional period, so repair
chased them to the bank pin registers 1.3 mm away.

Three changes followed. The placement stages now time the functional mode
with the test inputs under case analysis, and the test inputs get only a
fan-out tree (shift-mode hold is left to the clock-tree stage). The
partition is as narrow as its inner column allows: at 57 um the nets
crossing banks 1 and 2 (211 placed) overflowed 773 gcell edges, at 77 um
only 29, so it is 864.96 um wide and at 58.4% rather than 62%. The block
takes the whole slot at 3.5:1 (4,767 x 1,362 um, 6.49 mm2), which leaves the
top region 1,107 um.

=================== ================= =================
figure              before            after
=================== ================= =================
partition width     922 um            864.96 um
partition           54.4%, +0.45 ns   58.4%, +0.60 ns
top region width    845 um            1,107 um
top region          96.0%             76.7%
top WNS / TNS       -5.76 / -363 ns   -0.63 / -1.03 ns
=================== ================= =================

The top's worst path runs from the comb history (``u_comb.chain_one``) into
the second delay line over wires driven by the smallest buffer, since the
placement stage runs no timing repair. Hold into the map banks misses by
about 0.71 ns, as expected before the clock tree gives the banks their lead.
The top's global route estimate overflows 40,934 edges (peak 503%), so the
top will not route as placed: its logic must shrink.
