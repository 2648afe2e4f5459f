ECO 1: saturation flags on the routed 1.0 block
===============================================

Firmware could not tell a map half-word that clipped at 2^32 - 1 from a
bright pixel. Release 1.1 adds one sticky flag per band in ``STATUS`` (bits
17 to 19, ``doc/interface.rst``), as a functional ECO on the routed block of
release 1.0 (commit ``e710d92``). The 1.0 RTL, constraints, flow and
sign-off configurations are unchanged, so ``make`` still rebuilds the 1.0
databases, and the partitions are those of 1.0. The change is the patch in
``eco/01_saturation_flags/``. Those files, ``signoff/upam_top_eco.toml`` and
the ECO's make targets are at commit ``a2b7647``, which rebuilds release
1.1; release 2.0 took the change into the RTL (``12_release_2_0.rst``).

The patch
---------

The RTL change is 33 lines in three files: three ``rmw_clipped`` flops that
keep the shift's saturation beside each energy, a one-cycle
``map_saturated`` pulse per band when a written half-word clips (in the
shift or in the sum), and the sticky flags in the register file with their
read data. Synthesis of the patched copy gives 37,065 cells by sign-off's
count (release 1.0: 37,097); the two netlists differ far beyond the change, because synthesis
restructures the whole flat netlist.

The patch of the routed netlist is found in three steps
(``scripts/eco_cones.py``):

* Registers, macros and ports keep their names through layout, so they are
  the leaves that the routed 1.0 netlist and the new netlist share. Each net
  of both gets a signature, its values under 32,768 random leaf patterns in
  four sets whose leaves are 1 with chances of 1/2, 1/8, 7/8 and 1/32.
* An end point (a register, macro or output port input) changes where its
  signature differs, or where its cone reads a register that only the new
  netlist has. That gives 30 end points: the 27 pins of the 9 new flops and
  the D pins of ``u_reg_port.read_data[17..19]``.
* Each changed end point's new cone is walked back. A net is taken from the
  layout where a routed net has the same signature and z3 proves the two
  cones equal; otherwise its cell joins the patch.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - patch from the synthesized netlist
     - 41 gates and 9 flops (50 cells), 50 new nets, 54 nets taken from
       the layout
   * - candidate nets tried by proof
     - 64: 54 proved equal, 10 refuted, none undecided
   * - tie cells for the flops' unused resets
     - 9, one beside each flop

Two earlier ways failed and are kept here. Structural keys (cell, pin and
input keys, buffers and inverter pairs transparent) found 3,214 changed end
points, since synthesis had restructured the combs, energies and delay
generator. Signatures alone took nets that differ only in rare cases, such
as the ``STATUS`` address decode; the equivalence proof refuted two such patches
(``reg_rdata[19]`` through a false ``saturate`` net of band 1, then
``reg_rdata[18]``), which is why each net is now proved before it is used.

The ECO stage
-------------

``flow/eco_functional.tcl`` runs on ``build/upam_top/10_finish.odb`` with
the sign-off's extraction of that layout. Fillers go, the patch's cells are
created and wired, and the 19 gates that only fed the three rewired read
data bits are swept. Each new cell starts at the mean of its neighbours (a
flop beside the logic at its D pin) and is legalized with every start cell
locked. A new flop takes the nearest clock leaf of its own source with
fewer than 8 sinks, and goes into its clock domain's chain just ahead of the
nearest flop, taking that flop's scan enable, so every chain still shifts
and none ends on a synchronizer. Repair then runs with every start cell
held (``set_dont_touch``), so it sizes the new cells or buffers the nets
that they joined, and aims only at what misses. The nets whose pins
changed lose their wires and are routed again, and fill goes back.

The first placement put ``map_saturated[0]`` between its D logic beside
the banks and its load in the register file. The path from the map
pointer through the half-word mux and the adder then missed by 0.77 ns
(``eco_cell_35`` driving 66 fF, 0.86 ns), so flops are now placed by their
D side alone, and the stage meets timing.

.. list-table::
   :header-rows: 1

   * - figure
     - ECO stage (router)
     - sign-off
   * - cells added
     - 80 (59 of the patch, 21 repair buffers)
     - 78 (goal at most 118)
   * - cells removed, moved, resized
     - 19, 0, 0
     - 19, 0, 0
   * - nets rerouted
     - 173 with changed pins
     - 385, neighbours included (goal at most 590)
   * - router violations, antenna violations
     - 0, 0
     - DRC, LVS and antennas clean
   * - setup, hold (ns)
     - +0.259, +0.101
     - +0.087, +0.081

Release 1.0 has no spare cells, so the ECO places cells on free sites and
changes the base layers there: after tape-out it could not be made metal
only on this layout. The sign-off's ``[frozen]`` table holds ports, pins,
pin order, outline, placement (no start cell moved; the 19 swept gates
listed) and the clock tree (the 9 new flops listed) to the routed 1.0
block.

Goals. The patch as generated is 59 cells (41 gates, 9 flops, 9 ties), and
repair may add at most one buffer for each, so ``cells_added`` is bounded
at 118. Each cell brings about four nets with changed pins (236), and the
router may reroute up to one and a half times as many neighbours, so
``nets_rerouted`` is bounded at 590.

.. image:: ../doc/images/upam_top_eco_cells.png

In the picture (``make eco-picture``) the added cells are red and the
removed gates blue, all in the top region: the flags' cones beside the map
banks and the register file, the read data bits beside the register port.
The stage created 80 cells, and repair took two of them out again (a tie
cell whose loads a neighbouring tie serves, and a buffer), which leaves the
78 that sign-off counts. The router added one antenna diode, which the
picture shows (79) and sign-off's count leaves out.

Sign-off
--------

``make signoff`` in a clean clone of commit a2b7647 rebuilt both 1.0 levels
and the ECO from the committed files and ran sign-off on all three
configurations, then every project check (exit status 0, 109 minutes). Verdict
lines are in ``signoff/a2b7647_*.txt``.

A first clean run, on commit ``d86d528``, gave SIGNOFF PASS for all three
configurations with the same figures, but ended with exit status 2 on two
faults of the ECO's own check rules: the utilization rule expected one
region where the block reports two (the block and its top region, 62.86%
and 69.07%), and the ECO netlist's simulation rule named its DEF before
the make variable that holds the path was set. Commit ``a2b7647`` fixed
both, and the whole run was made again in a new clone.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - upam_top, release 1.0 layout
     - upam_top_eco
   * - verdict
     - PASS, 30 checks
     - PASS, 31 checks (``frozen`` and ``goals`` included)
   * - setup slack, func / shift / bist, slow
     - +0.184 / +5.354 / +0.184 ns
     - +0.087 / +5.354 / +0.087 ns
   * - setup slack, func, typical / fast
     - +1.362 / +2.040 ns
     - +1.358 / +2.037 ns
   * - hold slack, slow / typical / fast
     - +0.262 / +0.159 / +0.081 ns
     - +0.262 / +0.156 / +0.081 ns
   * - power, virus run, typical
     - 328.56 mW
     - 328.62 mW
   * - static drop VDD / VSS
     - 5.34 / 5.39 mV (0.45%)
     - 5.34 / 5.40 mV (0.45%)
   * - cell area, wire length
     - 878,852 um2, 2,811,947 um
     - 879,823 um2, 2,822,326 um
   * - synthesized cells
     - 37,097
     - 37,065 (the patched RTL's own synthesis)

The ECO's worst setup path runs from the core reset synchronizer to
``u_reg_port.read_data[19]`` (+0.087 ns at slow). It ends in three of the
patch's gates after ``_32083_``, an OR4 of the read multiplexer that the
patch reuses; the new gate sits beside the register port, so that OR4 now
drives 156 fF (0.89 ns). The next paths are those of release 1.0
(``scan_in[0]`` into partition 0 at +0.178 ns, the map banks' BIST read
enables at +0.207 ns). Drop, power and hold are unchanged to within a few
millivolts, 0.06 mW and 3 ps.

The project's own checks on the ECO block in the same run: flat timing
with the 1.0 partitions passes in every mode at both corners (func slow
setup +0.087 ns, fast hold +0.081 ns); clock skew passes at slow and fast;
no TopMetal2; the router's slack and violations (+0.259 / +0.101 ns, none);
utilization 62.86% for the block and 69.07% for the top region (1.0:
62.84% and 69.0%); scan shift through all 24 chains of the ECO netlist
(4,740 cycles, 1.0: 4,728) and no control output unknown after reset.
``make equivalence-eco`` proved the ECO's final netlist EQUIVALENT to the
patched RTL, and ``make equivalence-eco-masked`` proved it, with the three
flags read as 0 at their loads, EQUIVALENT to the 1.0 RTL; the 1.0 netlist
against the patched RTL and the unmasked ECO netlist against the 1.0 RTL
both came out NOT-EQUIVALENT, as they must. Sign-off's own equivalence
check with the patched synthesis passed as well, and its ``rtl`` check
leaves 507 of 26,616 compare points on random cycles, as release 1.0 did.

The patched bench passes all 11 runs in sign-off, on the RTL and on the
synthesized and final netlists (22 gate runs, memory BIST included), with
100% line and branch coverage (3 points excluded, as in 1.0) and the
mutant bars met. The survivors drawn are the three of release 1.0 listed
in ``tb/README.rst``. Of 18 faults planted in scratch copies of the
patched RTL, the ``saturation`` run caught 17; the one it missed is a
clear that wins over a setting update in the same cycle, which the bench
cannot place from the ports. ``make eco-formal``, in the same run, covers
that case: a 12-step bounded proof of the flags against their
specification from a reset passes, and fails at step 3 on a copy where the
clear wins.

Release
-------

``make handoff`` in the same clone then built and read back both sets of
views (READBACK PASS, 10 steps for release 1.0's and 10 for the ECO
block's); ``doc/integration.rst`` says what changed for the integrator.

The ECO's release run was first started alone in the clone, without the
partition's release run beside it. It failed on that alone: the release
bars want the partition's GDS judged by a release run of its own
(``levels``), so its LVS and DRC read the partition as unjudged (the DRC
then reported Metal2 spacing and off-grid Metal1 pins inside the
partition's cells) and its power left out the partitions (62.8 mW against
the recorded 328.6 mW). Every other check passed, ``frozen`` and
``goals`` included. ``make release`` runs the partition's release run
first for this reason, and the two were run again in that order in the
same clone: SIGNOFF PASS for ``upam_part`` (29 checks) and for
``upam_top_eco`` (32 checks, 16 figures compared with the record, DRC and
LVS with the partition judged by its own release run), exit status 0
(``signoff/a2b7647_upam_part_release.txt``,
``signoff/a2b7647_upam_top_eco_release.txt``). This is release 1.1. The
1.0 block's release run was not repeated: its layout is that of release
1.0, whose release run passed, and its sign-off passed again above.
