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
   16% of the region's Metal5 tracks instead of 9%. The east-west path
   is therefore not the one that limits the drop.
2. The top region's TopMetal1 straps widened from 2.2 to 5 um. These carry
   the current from the centreline taps to the region's south edge, 668 um
   away. Setting the pattern's width to 5 um made the grid builder drop one
   of the region's VDD landing straps, whose gap to a strap of its own net
   fell to 2.76 um, so the grid script now draws a 5 um strap over each of
   the region's 31 pattern straps that clears the landing pairs by the
   layer's spacing. It took the worst drop to 5.48 mV on VDD and 5.44 mV on
   VSS, 21% less, at a cost of 8% of the region's TopMetal1 tracks.

============================ ======= ======= ======== ==============
block, worst drop            VDD, mV VSS, mV at 1.15x setup / hold
============================ ======= ======= ======== ==============
before (5b6c891)             7.25    7.25    8.34     +0.31 / +0.09
fix 1: Metal5 every 8 rows   6.96    7.03    8.08     +0.30 / +0.10
fix 2: TopMetal1 5 um        5.48    5.44    6.30     +0.32 / +0.09
============================ ======= ======= ======== ==============

Setup and hold (ns) after each fix are the flow's, on extracted wires at the
slow and fast corners with the scan enable left free; the sign-off figures
of the final layout, in every mode, are in the release record. The maps
before and after are ``doc/images/ir_upam_top_before_vdd.png`` and
``doc/images/ir_upam_top_vdd.png`` (and the same for VSS).

The partition's hot spot
------------------------

The partition's worst drop lay at the far corner of its inner column,
beside bank 3, 460 um east of the inner pair's tap: 10.38 mV (0.86%) on
VDD and 9.97 mV (0.83%) on VSS in the sign-off run of commit ``d08dae2``.
The whole partition sat high, and even the cells under the tap dropped
4.8 mV, so the loss lay in the grid that spreads the tap's current, not in
the rails near the far corner. A scratch run of OpenROAD's static analysis
on that layout, with the sign-off run's instance powers and each layer's
resistance halved in turn, took the worst VDD drop to 7.48 mV with
TopMetal1 halved, and to 9.55 to 10.1 mV with TopVia1, Metal5, the lower
vias, Metal1 or Metal2 to Metal4 halved. TopMetal1 carries the current from
the one tap to the far rows, and its pattern straps were 2.2 um wide.

3. The partition's TopMetal1 straps widened from 2.2 to 10 um. The
   partition routes no signal on TopMetal1, so this costs no track; each
   strap keeps its 2.2 um via stacks down to the rails, so the lower
   layers lose none either, and the widened straps gain TopVia1 cuts where
   they cross the Metal5 straps. Each strap still clears the landing pairs
   by 2 um, against the layer's spacing of 1.64 um.

============================ ======= ======= ======== ==============
partition, worst drop        VDD, mV VSS, mV at 1.15x setup / hold
============================ ======= ======= ======== ==============
before (d08dae2, sign-off)   10.38   9.97    11.94    +0.53 / +0.10
fix 3: TopMetal1 10 um       8.71    8.09    10.02    +0.35 / +0.10
============================ ======= ======= ======== ==============

The fix's figures come from ``signoff run signoff/upam_part.toml --only
power,ir`` on the rebuilt partition, and its setup and hold are the flow's
after the ECO stage, as above. The layout moved: the new grid changed the
detailed placement a little (wire length within 0.1%), and setup after the
ECO stage came out 0.18 ns lower. The block, rebuilt on the new partition's
views, read +0.184 ns of setup and +0.081 ns of hold in sign-off's slack
check, against +0.089 and +0.090 before. The maps are
``doc/images/ir_upam_part_before_vdd.png`` (before) and
``doc/images/ir_upam_part_tm1_vdd.png`` (after), both on the same colour
scale of 0 to 10.38 mV, and the same for VSS.

