Partition to GDS
================

The clock tree, routing, repair on extracted wires and the GDS merge were
added after placement, and the partition went through them first.

Global routing with the adjustments that served other IHP designs (0.65 on
Metal2, 0.5 on Metal3, 0.15 above) overflowed about 1,200 gcell edges: only
Metal5 crosses a bank, so the partition has little spare capacity. At 0.3,
0.2 and 0.1 the overflow fell to 330 edges with no edge short of tracks,
and detailed routing closed it.

The first detailed route ended with 2,092 violations, nearly all at the
banks' pin edges::

    126 at ( 384.86 162.44 ) - ( 400.42 164.51 ): an obstruction takes the tracks
    102 at ( 384.86 782.78 ) - ( 399.94 785.50 ): an obstruction takes the tracks

The banks' pins are 0.26 um deep Metal2 shapes at one long edge, and the
blockage that closes Metal1 to Metal4 over a bank covered them, so every via
onto a pin touched it. The blockage now stops 1 um short of the pin edge,
and the route closes with no violation and no antenna violation.

The first timing report after routing read a hold miss of -0.324 ns into a
bank. Extraction had run, but the timer takes its result only through a
SPEF, so that report had no wire load at all and a clock tree 0.8 ns faster
than the real one. Every stage now writes the extracted wires as a SPEF
beside its database and reads it back, after saving the database, since
extraction drops the router's patches.

The first whole sign-off run of the partition (commit 37b79b4, before the
fixes below) passed 25 checks and failed four:

========== ==================================================================
check      failure and fix
========== ==================================================================
gatesim    the A_BIST_EN assertion of the block's map bank wrappers fired
           from a random start before any reset; the check is now armed by
           the first reset (commit 43ad089)
drc        NW.b1 at the middle of each bank's pin edge, 4 places: the row
           next to the pin edge came within 1.8 um of the bank's well; row
           pieces within 4 um of a pin edge are now removed
electrical 240 ports with no buffer; every port now gets one, the
           case-held test inputs by hand
record     no row in runs/signoff.csv; make signoff now records the run
========== ==================================================================

================================ ============== ==============
figure (slow and fast corners)   first route    after fixes
================================ ============== ==============
commit                           6fdff13        453409a
setup WNS, extracted             +0.38 ns       +0.48 ns
hold WNS, extracted              +0.09 ns       +0.09 ns
router violations                0              0
banks' clock lead                0.42-0.52 ns   0.42-0.54 ns
sign-off power, virus            69.5 mW        not yet run
================================ ============== ==============
