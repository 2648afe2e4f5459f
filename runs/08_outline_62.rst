The 62% outline
===============

The die had to come down from the slot's 4,767 x 1,362 um (6,492,654 um2)
to at most 6,260,000 um2 at 3.5:1, the outline that 62% utilization gives
from the cell area at RTL freeze. The partitions' width is fixed by their
banks, so the width came out of the channels (39.84 to 20.16 um), the end
strips (20.16 to 4.8 um) and the height out of the edge strips. Three
floorplans were laid out. Each was judged at global routing.

First attempt: strips of 12.6 um, everything else as before
-----------------------------------------------------------

The top still buffered every port and put a diode beside every partition
input. The grid builder keeps no rows in a 12.6 um strip over a partition,
so the 448 buffers and diodes of the ``afe_`` nets were legalized into the
channels, up to 50 um below the edge (``input6452`` at 3,801.1, 1,289.0 um),
and the sample bus ran along the strip::

    [INFO GRT-9011] Tightest area (3816.0, 1238.4) (3844.8, 1267.2) um: 777% of
    what detailed routing can fill; 11.1% of the die is above 100%.
    Total          1336429        452233           33.84%   14 / 16 / 46132

Second attempt: strips of 25.2 um, partitions 25.98 um shorter
--------------------------------------------------------------

With the partitions 1,285.62 um tall, their logic strips lose 13 um each.
The block was not reached, because the partition's own global route
overflowed at its inner column, beside banks 1 and 2::

    [WARNING GRT-1285] 334 nets must cross the edge of the area from (0.0, 0.0)
    to (865.0, 540.0) um, but at these settings the router counts 254 tracks
    across it
    Total           749585        236869           31.60%    9 /  7 / 1841

The partition at 1,311.6 um routes the same column with no violation, so
the partition keeps its height.

Third attempt: strips of 12.6 um, no top cell over a partition
--------------------------------------------------------------

The sample bus ports are wired straight to the partitions' pins, with no
port buffer (their nets are held, so no later repair buffers them either),
and each partition puts a diode beside each of its own 263 inputs, where its
rows reach the pin. The block then put diodes only beside the gates that a
partition drives. Both levels routed with no router violation. The first
routed block missed hold by 0.051 ns at three partition scan outputs, which
had lost their port buffers too: only the sample bus is now left
unbuffered, and the scan ports keep theirs.

Clock skew on the same layouts
------------------------------

The partition's own spread rose to 0.670 ns at slow (target 0.6 ns): at a
tree skew bound of 0.3 ns its flops alone spread 0.344 ns next to the
banks' lead. With the bound at 0.15 ns the flops spread 0.220 ns. Over the
block, the tree builder left the partitions' flops 0.2 to 0.3 ns ahead of
the top region's. The partition's last stage now writes its mean insertion
delay (1.932 ns at slow), and the block's tree stage delays each partition's
clock pin with two buffers (one at ``u_part3``) until the partition's flops
clock with the block's own mean.

================================ ============= ============= =============
figure (layout, own scripts)     slot outline  first route   this layout
================================ ============= ============= =============
die, um2                         6,492,654     6,254,941     6,254,941
top region, placed               (76.7%)       66.1%         66.1%
partition skew, slow             0.521 ns      0.670 ns      0.379 ns
block skew, slow                 0.825 ns      0.891 ns      0.478 ns
block skew, fast                 --            --            0.229 ns
flow setup / hold, block         +0.35 / +0.10 +0.31 / +0.10 +0.41 / +0.06
router violations                0             0             0
================================ ============= ============= =============

The slot outline's region figure was placed before the top's logic was
reworked; routed it was 69.0%.

Sign-off of the third floorplan, and the fourth
-----------------------------------------------

A whole sign-off run in a clean clone (commit ``fbc11d8``) failed one check
at each level. The partition failed fanout at one clock buffer::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_10_44__f_clk/X 9 (at most 8)

The banks' clock lead had moved a bank's clock pin onto a net that already
drove eight sinks. The lead now passes over nets with no room left under the
fanout limit. The block failed the sign-off's rule that every port has a
buffer::

    fail port_buffers: 456 ports meet logic with no buffer or pad between:
    afe_data[0], afe_data[100], afe_data[101], afe_data[102], afe_data[103] and 451 more

The ``afe_`` ports need their buffers, so the north strip needs rows over the
partitions. The row cutter keeps a stack of rows beside a macro only when it
holds at least three (placing a partition at y = 16.8 um left none under it,
at 18.9 um three), so the partitions moved down to y = 9.24 um: the north
strip is 15.96 um with three rows, and the south strip 9.24 um with none
over the partitions, whose south pins take their buffers from the channels.
Every port is buffered again. The rest of that run passed, DRC and LVS
included (block: setup, hold, IR 0.59% / 0.60%, gatesim, mutants).

============================ ============= =============
figure (flow, commit)        ``5b80990``   ``ec14763``
============================ ============= =============
setup / hold, partition      +0.54 / +0.10 +0.53 / +0.10
setup / hold, block          +0.41 / +0.06 +0.44 / +0.10
block skew, slow / fast      0.478 / 0.229 0.488 / 0.247 ns
routed utilization, region   68.7%         69.1%
routed utilization, block    62.4%         62.9%
router violations            0             0
============================ ============= =============
