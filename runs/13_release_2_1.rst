Release 2.1: map_done in metal, scan enable and capture timed in shift
======================================================================

Release 2.1 adds ``STATUS`` bit 15, ``map_done`` (``doc/interface.rst``), to
the routed block of release 2.0 as a metal-only change on spare cells (ECO
2), and times ``scan_en`` and the capture cycle in the ``shift`` mode at
both levels. The partitions are release 2.0's. The figures below come from
``make signoff`` in a clean clone of commit ``f079080`` (build folder
emptied first), and from the release runs and ``make handoff`` in the same
clone, unless a line names another run.

The patch
---------

``eco/02_map_done/map_done.patch`` changes the register file (the flag and
bit 15 of the ``STATUS`` read), the top (``map_written`` to the register
file), the reference model, the bench (run ``map_done``) and
``design.json`` (the run in the list): 8 files, 382 lines added, 24
removed. ``make eco-tree`` applies it to a copy of the tree; ``rtl/``,
``tb/``, ``model/``, ``design.json``, the flow scripts, the layout
branch of the constraints and the 2.0 configurations stay as they were.

* Bench on the patched RTL (``make eco-bench`` in the working tree, with
  this commit's patch): 12 of 12 runs pass at 4 lanes and 12 of 12 at 2 lanes,
  ``map_done`` included. The run sets the flag after a one-pixel map and
  after longer ones, polls STATUS across every phase of a map's end, shows
  that a refused map start, an arm, a clear, a readout and BIST neither set
  nor clear it, clears it in mid-map and sees it set again, and takes each
  reset alone. It refused 12 of 13 faulty copies of the RTL; the one it
  passes, a clear that wins over a setting in the same cycle, cannot be
  timed from the ports and is the proof's (``tb/README.rst``).
* One line of an existing run changed: the bench's mask of the STATUS bits
  that must read 0 (``ST_UNUSED``) leaves bit 15 out, since bit 15 now
  reads 1 after a map; without it ``saturation`` fails 20 reads on the 2.1
  RTL. Every 2.0 run passes with its 2.0 stimulus and expected values.
* ``make eco-formal``: the bounded proof of ``map_done`` (depth 12) passes
  on the patched register file (``DONE (PASS, rc=0)``) and fails on the
  copy where the clear wins (``DONE (FAIL, rc=2)``).
* Sign-off of ``upam_top_eco2`` runs the patched bench (``bench`` 16 of 16
  items) and the gate simulation of the ECO's final netlist with BIST and
  ``map_done`` (``gatesim`` 24 of 24).

Spares used
-----------

All five cells come from cluster 13 at (2,043.8, 472.5) um
(``eco/02_map_done/metal_patch.tcl``; ``doc/plan.rst``, ECO 2):

=================== ================ ============================================
spare cell          kind             function
=================== ================ ============================================
spare_13_nand2_1_0  nand2_1          ~(status_write & wdata[15])
spare_13_a21oi_1_0  a21oi_1          ~(map_done & clear_n | map_written)
spare_13_nor2_1_0   nor2_1           ~reset & next, into the flop's D
spare_13_sdfrbpq_1_0 sdfrbpq_1       the flag; clock leaf clknet_leaf_49_clk
spare_13_a22oi_1_0  a22oi_1          bit 15 of the read data, in place of _31206_
=================== ================ ============================================

``make eco-spares`` on the ECO block lists them by cluster, finds 40
clusters complete and one partly used, the farthest logic cell 146.1 um
from a placed cluster (as in 2.0) and 181.5 um from a complete one
(``u_reducer.west_outer_edge[77]``, beside cluster 13), and says that
cluster 13 has no ``a22oi_1`` and no ``nor2_1`` left, the nearest ones in
cluster 19, 183.4 um away. Kinds left at the block: 41 clusters' mix less
the five cells. The check refuses the ECO block with cluster 20 removed and
the ECO block read without the list of used spares (``FAIL
spare_clusters`` both times).

The spare flop joins chain 17 between ``u_reducer.west_outer_edge[79]``
and ``[85]``: that chain is 1,168 flops long, one more than in 2.0, and the
scan shift through all 24 chains passes on the ECO's final netlist
(``SCAN SHIFT PASS: 24 chains``; ``8206 scan flops, 81 spare flops apart,
1 spare flop in use on a chain``). The reset check passes on it too
(``RESET X PASS``).

Nets rerouted and masks
-----------------------

The stage (``flow/eco_metal.tcl``, ``scripts/eco_hold_nets.py``,
``flow/eco_metal_route.tcl``, ``scripts/def_splice.py``,
``flow/eco_metal_load.tcl``, then ``flow/finish.tcl``) moves 20 pins,
changes 19 nets (5 new), checks that all 91,991 cells keep master, place
and orientation, holds the other 47,377 routed nets as 774,583 fixed
shapes and 47,113 patches, and routes the 19 alone on Metal2 to Metal5.
The router reports 3,503 one-net spacing marks on held nets, where its
special view of a held wire leaves a notch; none names a changed net, and
the splice fails on any that does. Wire of the changed nets after routing
(``build/upam_top_eco2/2_routed.log``): 2,149 um, 352 on Metal2, 671 on
Metal3, 647 on Metal4, 478 on Metal5, with 210 vias;
``access_wdata[15]`` is the longest at 504 um.

Sign-off's ``frozen`` check against the routed 2.0 block passes 11 of 11
items: ports, pins, pin order, outline, placement, base layers and clock
tree unchanged, and TopVia1, TopMetal1, TopVia2 and TopMetal2 unchanged.
Goals: cells added, removed, moved and resized 0, nets rerouted 19 (bound
19). A run of the same check with every metal and via layer held
(``--only frozen``, a scratch copy of the configuration, on the working
tree's identical layout) lists the masks that changed:

============ ================ ======================================
layer        nets changed     held
============ ================ ======================================
Metal1, Via1 16               no
Metal2       19               no
Via2, Metal3 19               no
Via3, Metal4 9                no
Via4, Metal5 5                no (``access_wdata[15]`` and 4 others)
TopVia1 up   0                yes, by the frozen table
============ ================ ======================================

Two more routing sessions on the same edited layout tried to hold Metal5
and Via4 (``doc/plan.rst``, ECO 2): with the tapped nets' old wires kept,
the router added only branches but joined ``access_wdata[15]``'s on Metal5
(a new 138 um segment); with Metal5 and Via4 blocked outside the old
shapes as well, it routed that net again whole below Metal5. Both were
scratch sessions and are not in the flow.

.. image:: ../doc/images/upam_top_eco2_window.png

The used spares (red) and the rerouted nets (orange) around the change
(``make eco-picture``; the whole block in
``doc/images/upam_top_eco2.png``).

Equivalence
-----------

* ``make equivalence-eco``: the ECO's final netlist against the patched
  RTL, EQUIVALENT (registers taken free, scan enable held at 0).
* ``make equivalence-eco-masked``: the same netlist with the spare flop's
  output read as 0 at its three loads (bit 15 masked at the read data)
  against the 2.0 RTL, EQUIVALENT.
* ``make equivalence-eco-fault``: the 2.0 netlist against the patched RTL
  and the unmasked ECO netlist against the 2.0 RTL, both NOT-EQUIVALENT,
  as they must be.
* Sign-off's ``equiv`` (6 of 6) and ``rtl`` (7 of 7) pass on
  ``upam_top_eco2``.

Timing
------

Sign-off on extracted wires, worst slack in ns:

============ ======== ============ ============ ============ ============
level        mode     setup slow   hold fast    setup 2.0    hold 2.0
============ ======== ============ ============ ============ ============
partition    func     +0.614       +0.084       +0.614       +0.084
partition    shift    +19.537      +0.084       +24.991      +0.084
ECO block    func     +0.188       +0.0805      +0.188       +0.0805
ECO block    shift    +4.795       +0.0805      +4.795       +0.0805
ECO block    bist     +0.188       +0.0805      +0.188       +0.0805
============ ======== ============ ============ ============ ============

Against the block of release 2.0 in the same run, hold is the same in
every mode and corner (+0.080494 ns at fast), and so is every shift
figure. Func and bist setup are lower by 0.15 ps at slow (+0.187955 ns
against +0.188100 ns), 0.05 ps at typical and 0.03 ps at fast, on the same
path as 2.0's worst (``u_map_banks.g_bank[2].u_sram.dout_reg[9]`` to
``pin_din[36]``). None of its nets was rerouted: the new wires pass beside
the clock tree's trunk, add 0.03 fF to ``clkbuf_8_0_0_clk`` and 0.02 fF
to ``clkbuf_9_3_0_clk``, and the mean clock arrival moves 0.08 ps later
at slow. The block's margin of +0.188 ns, rounded, holds; 0.15 ps of it
goes to that coupling.

Flat timing of the ECO block (``make eco-layout-checks``, sign-off's
wires) passes every mode and corner, and names the ECO's new end points:

============================================= ========== ========== ========== ==========
end point                                     setup slow hold slow  setup fast hold fast
============================================= ========== ========== ========== ==========
spare_13_sdfrbpq_1_0/D                        +2.619     +0.747     +4.983     +0.268
spare_13_sdfrbpq_1_0/SCD                      +5.673     +0.562     +6.149     +0.196
u_reg_port.read_data[15]/D                    +1.025     +0.884     +4.390     +0.313
u_reducer.west_outer_edge[85]/SCD             +5.701     +0.537     +6.161     +0.188
============================================= ========== ========== ========== ==========

(func mode; the working tree's ECO layout with the sign-off wires of the
preliminary ECO run, identical to this commit's.)

Scan enable and capture in shift
--------------------------------

In ``shift`` the constraints no longer hold ``scan_en``: it takes the
shift port budget (10 ns in the 40 ns period), and ``clk`` and ``reg_clk``,
which the tester drives from one timing set in scan test
(``doc/interface.rst``, Top ports), are timed together there
(``related_clocks``; their crossing bounds stay in func and bist). The
layout branch is unchanged; the rebuilt 2.0 layouts are the same as the
build of ``709f804`` (below).

First run on the 2.0 layouts (``signoff run ... --only timing,crossings``
with its own ``--out``), the figures above:

* Partition: every check passes; timed end points 25,854 to 29,700, shift
  setup at slow +24.991 to +19.537 ns (scan_en to the scan enables, 3,846
  of them), shift hold unchanged at +0.084 ns. No crossing in shift.
* Block: timed end points 54,149 to 62,479, excepted 746 to 596; shift
  setup and hold unchanged (+4.795, +0.0805 ns: the register port's
  asynchronous inputs and the same hold path as func). Crossings in shift:
  the register port's request (synchronizer) and its address, data and
  direction (qualified), 42 in all, to which the two ``[[crossing]]``
  entries now extend; with the clocks related in shift the acknowledge
  and read data are timed as paths, not crossings.
* A first form that kept the two clocks asynchronous in shift and gave
  ``scan_en`` a budget on each clock failed ``constrained`` at the block:
  ``scan_en`` reaches registers of both clocks through 8 ns of buffers at
  slow, and no crossing bound of one core period can hold it.
* Flat timing in shift gives the worst paths from ``scan_en``:
  +23.362 ns setup at ``u_part3/u_strip_a.g_bank[1].u_bist.fail`` (a
  partition's scan enable, which the block's own sign-off, timing the
  partitions by their func views, does not see) and +0.127 ns hold at
  ``spare_01_sdfrbpq_1_0/SCE`` at fast; constraints that hold ``scan_en``
  at 1 in shift fail it (``make layout-checks-fail``).

No violation appeared, so nothing stands in ``signoff/pending``.

IR and power
------------

============ ============== ============== ==============
level        drop, 2.0      drop, 2.1      power, virus
============ ============== ============== ==============
partition    0.75%          0.75%          66.9 mW
block        0.46%          0.46% (5.55 mV) 332.2 mW (2.0: 332.2)
============ ============== ============== ==============

DRC and LVS
-----------

Sign-off's ``drc`` and ``lvs`` pass on the ECO block (3 of 3, 11 of 11),
as do ``antenna``, ``routing`` and ``grid``.

2.0 rebuilt exactly
-------------------

In the clean clone of ``f079080``, ``build/upam_top/final.def`` and
``build/upam_part/final.def`` are byte for byte those of the clean build
of ``709f804`` (``runs/12_release_2_0.rst``), and both GDS have the same
cells, layers and shapes (``scripts/gds_compare.py``: SAME; the files
differ only in their header dates). The ECO GDS against 2.0's: DIFFER.

Runs
----

* ``make signoff`` (clean clone of ``f079080``, empty build folder):
  SIGNOFF PASS for ``upam_part`` (28 checks), ``upam_top`` (30) and
  ``upam_top_eco2`` (31), every project check passing, exit status 0 in
  6,163 s.
* The release runs of ``make release``, its three commands run one by one
  in the same clone after ``make signoff``: ``upam_part`` PASS (29
  checks), ``upam_top`` PASS (31), ``upam_top_eco2`` PASS (32), every
  recorded figure compared.
* ``make handoff``: READBACK PASS, 10 steps, for the 2.0 views and for the
  ECO block's in ``build/handoff-eco2`` (189 s); both bad views refused.
  What changed for the integrator is in ``doc/integration.rst``, Release
  2.1.
* CI (``.ci/run`` with an empty ``HOME``, clean clones): ``28a9eaf``, this
  record's first commit after ``f079080``, passed in 916 s; ``9ddd58e``,
  which lacks only the flat timing's scan enable report, in 1,104 s.

Verdict excerpts are in ``runs/signoff/f079080_*.txt``.
