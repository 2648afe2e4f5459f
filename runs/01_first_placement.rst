First placement of both levels
==============================

The first netlists of both levels were taken through floorplan, scan swap,
power grid, global placement, scan stitching and detailed placement with
the stage scripts of commit e7fa223, on the RTL of commit 1de8820 and the
top RTL that commit 91dc256 later recorded. Timing is at
``slow_1p08V_125C`` with 5% derates and 0.2 ns uncertainty.

======================== ================ ================
figure                   ``upam_part``    ``upam_top``
======================== ================ ================
cells after synthesis    25,681           49,088
flops                    4,704            11,635
utilization              63.5%            97.1% (top region)
WNS, func mode           +0.27 ns         -5.44 ns
TNS, func mode           0.00 ns          -768 ns
gcells over capacity     7.7%             26.7%
======================== ================ ================

The partition met timing. Its congestion map showed the rows of banks 1 and
2 crossed by 356 to 388 nets, against the plan's target of about 200, mostly
the packer's and bank controls' broadcast nets and the partial-sum tree's
inputs from strip A. This led to the partition's split into two strips,
each with its own packer, shadows and a pre-adder (commit c4fe3bc), which
brings the count derived from the RTL to 205.

The top did not fit its region. Its own cells came to 1.18 mm2 placed
against 0.82 mm2 of free area in the 845 um region, so cells spilled into
the channels and strips, and the worst paths (inside the squarers) carried
about 9 ns of buffered wire. Flops are most of it: 11,635 at 49 to 64 um2
each is 0.57 to 0.74 mm2 alone. Two changes followed. The memory wrappers
now register only the pin bits that can differ (commit 0ae779d, about 190
flops a bank), and the top's share of the block was recomputed (see
``doc/design_review.rst``, row 14).

Not run: clock tree, routing, hold, IR drop.
