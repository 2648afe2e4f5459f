Power-virus IR drop and its hot spots
=====================================

The ``virus`` bench run (64 pixels, full-scale noise on all 32 elements,
weights of alternating sign, delays that jump every pixel, every RF bank
reading every cycle) gives the activity, and sign-off's ``power`` and
``ir`` checks give the static drop of each rail at the virus run's own power.
The limits there are 1.0% in a partition, fed at its tap, and 0.7% at the
block, fed at the six taps. Each figure below is also given at 1.15 times
the virus power, where a static drop scales with the current.

Runs were made with ``signoff run ... --only power,ir`` on the layout of
commit ``5b6c891`` (before) and on the same layout with each fix, in a
clone of its own, and the drop maps were drawn by ``scripts/drop_map.py``.
These block runs had no partition run beside them, so the partitions
count with their Liberty power alone there and the figures are estimates
of the top region's own drop; the whole sign-off run at the end gives the
final figures.

Hot spots
---------

The partition, fed at the inner pair's tap (399.6 um from its outer edge),
drops most at its inner column beside bank 3, 460 um east of the tap,
where the current crosses the logic rows on Metal5 and the rails: 10.38 mV
(0.86%) on VDD and 9.97 mV (0.83%) on VSS. Fed at the outer pair's tap it
drops 0.85% and 0.80%.

The block's worst drop lies at the south middle of the top region (x = 2,367
to 2,426 um, y = 40 to 75 um), where the top's logic is densest and which
lies 668 um south of the centreline taps and 350 um from both of the
region's landing straps. The north half, with the map banks, drops less
than half as much.

Fixes
-----

1. Metal5 pairs every 8 rows in the top region instead of every 14 (pitch
   30.24 um for each net instead of 52.92 um). This spreads the current
   east and west from the landing straps. It took the worst drop from
   7.25 to 6.96 mV on VDD and from 7.25 to 7.03 mV on VSS, 4%, and takes
   16% of the region's Metal5 tracks instead of 9%. The path that limits
   the drop is therefore not the east-west one.
2. TopMetal1 straps of the top 5 um wide instead of 2.2 um, to carry the
   current from the centreline to the south edge. The grid builder then
   lost one of the top region's VDD landing straps ("VDD has 1 landing
   straps, expected 2") and, with the channel pairs 5 um wide as well, left
   a channel's rails unconnected (PDN-0179). The change was not taken, so
   the layout that was signed off carries fix 1 alone.

============================ ========== ========== ========== ==========
block, worst drop            VDD, mV    VSS, mV    at 1.15x   timing
============================ ========== ========== ========== ==========
before (5b6c891)             7.25       7.25       8.34       closed
fix 1: Metal5 every 8 rows   6.96       7.03       8.08       closed
fix 2: TopMetal1 5 um         not built  not built
============================ ========== ========== ========== ==========

Timing after each fix is the flow's (setup and hold at slow and fast in
every mode on extracted wires); the sign-off figures of the final layout
are in the README.
