Block to GDS
============

The block reached routing once its own logic shrank (commit af509a1, from
47,753 to 37,131 synthesized cells) and global placement was kept out of
the edge strips and outer channels by soft blockages. Before that, the
placer had spread the top's logic along the 25 um edge strips, where the
congestion report put the worst gcells::

    capacity:22 usage:29 congestion:7   bbox = (1598.4, 14.4) - (1605.6, 21.6)
    capacity:24 usage:31 congestion:7   bbox = (2988.0, 1339.2) - (2995.2, 1346.4)

With both changes the top placed at +0.58 ns WNS with no global-route
overflow (commit 453409a).

The first routed block (same commit) had setup WNS -1.52 ns and 10 router
violations. Every failing path started at a test input or a reset port::

    -1.522 clk   slow test_mode u_reg_port.read_data[9]
    -1.041 async slow test_mode u_reg_port.reg_rdata[20]  (recovery)
    -0.994 path  slow rst_n     u_reg_port.read_data[9]

The layout steps left test_mode and scan_en free so that shift paths get
hold repair, which also created setup paths from test_mode through the
reset bypass, and from scan_en into the reg_clk registers under the
crossing bound. Neither exists in a signed-off mode, where case analysis
holds both. The layout steps now hold test_mode at 0 and make scan_en's
setup paths into reg_clk false. The router violations were TopMetal1
spacing and shorts in the edge strips, between the top's own grid stubs
and the partitions' landing strap extensions; the grid now leaves those
stubs out beside the partitions.

================================== ============== ====================
figure, extracted, slow and fast   first route    commit 43299a8
================================== ============== ====================
setup WNS                          -1.522 ns      +0.157 ns
hold WNS                           +0.092 ns      +0.089 ns
router violations                  10             0
top region utilization             66.4% placed   69.0% routed
global route overflow              79 edges       71 edges, none short
map banks' clock lead (estimate)   0.34-0.55 ns   0.45-0.59 ns
================================== ============== ====================

The worst setup paths now run from ``afe_data`` into ``u_part3`` (+0.31
ns), and the worst hold paths into the map banks' pins (+0.09 ns at fast).
