Runs
====

Timing at ``slow_1p08V_125C`` in the functional mode, at placement (no
clock tree, so hold is not judged). No run has reached routing, so overflow
is the global router's estimate where one was made and DRC was not run.

=== ========================= ========= ============ ========= ======== ========= ========== =====================
#   run                       commit    stage        WNS (ns)  TNS (ns) hold      overflow   utilization
=== ========================= ========= ============ ========= ======== ========= ========== =====================
1   first placement, part     e7fa223   placed       +0.27     0.00     not run   7.7% gcells 63.5%
1   first placement, top      e7fa223   placed       -5.44     -768     not run   26.7% gcells 97.1% top region
2   strips, 922 um part       317ed6b   placed       +0.45     0.00     not run   not run    54.4%
2   top, 845 um region        317ed6b   placed       -5.76     -363     not run   not run    96.0% top region
3   slot outline, part        123ed8e   placed       +0.60     0.00     not run   29 edges   58.4%
3   slot outline, top         123ed8e   placed       -0.63     -1.03    not run   40,934 edges 76.7% top region, 61.1% block
=== ========================= ========= ============ ========= ======== ========= ========== =====================

Records: ``01_first_placement.rst``, ``02_bench_build.rst``,
``03_mutants.rst``, ``04_slot_outline.rst``.
