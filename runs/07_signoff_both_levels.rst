Sign-off of both levels
=======================

The layout of commit ``a135e45`` went through a whole sign-off run at each
level, the partition first, in a clean clone built from scratch.

The partition passed every check (SIGNOFF PASS, 28 checks). With the banks'
smaller clock lead its setup slack at sign-off fell from +0.61 ns to +0.11
ns, since the read path gains less from the lead; hold is +0.082 ns.

The block's first run on this layout passed 29 checks and failed one::

    FAIL  crossings    6 of 8 items passed
      fail unlisted/func: 33 crossings with no [[crossing]] entry:
      u_reg_port.acknowledge (clk) to u_reg_port.u_acknowledge_sync.stage1 (reg_clk),
      u_reg_port.read_data[9] (clk) to u_reg_port.reg_rdata[9] (reg_clk)

The register port's return path had no entry: the acknowledge that goes
back to ``reg_clk`` through its synchronizer, and the read data that
``reg_rdata`` loads once the synchronized acknowledge is seen. Both are
now listed, the read data as qualified by that synchronizer, and a run of
the crossings check alone passed (commit ``4315003``). Everything the
block's earlier run on commit ``43299a8`` had failed passed here: setup
(+0.21 ns against -0.115 ns), the 300 fF limit, the static VSS drop (0.63%
against 1.37%, once the edge strips kept their TopMetal1 stubs), the reset
inputs' bound in shift mode, and LVS, now that the partition was signed off
first.

================================ ============= =============
figure (sign-off)                upam_part     upam_top
================================ ============= =============
setup slack, every mode, corner  +0.114 ns     +0.208 ns
hold slack                       +0.082 ns     +0.084 ns
power, virus run, typical        66.97 mW      330.7 mW
static drop, VDD / VSS           0.28% / 0.29% 0.63% / 0.63%
drop limit                       1.3%          0.7%
DRC, LVS, antennas               clean         clean
gatesim (BIST on final netlist)  20 of 20      20 of 20
mutants                          pass          pass
================================ ============= =============

The project's own checks on the same layouts: scan shift through all 4
partition chains and all 24 block chains and the four-state reset check
pass on the final netlists; flat timing over the hierarchy passes in every
mode at both corners (func slow setup +0.067 ns, func fast hold +0.006
ns); no GDS holds a TopMetal2 shape; clock skew passes in the partition
(0.52 ns at slow) and misses over the block (0.83 ns against 0.8 ns, listed
in ``signoff/pending``).

The block's drop maps are ``doc/images/ir_upam_top_vdd.png`` and
``ir_upam_top_vss.png``; the worst drop lies in the south part of the top
region near x = 2,400 um, furthest from the two taps there.
