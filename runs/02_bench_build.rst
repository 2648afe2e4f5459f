Testbench build time
====================

The first build of the testbench with Verilator took 2,293 s, almost all of
it in the C++ compiler on one 207,000-line function. Verilator expands every
task call in place, and the bench called the four-phase register transfer,
with its waits and checks, from about 70 places. Sign-off builds the bench
for every run of its bench, gate-level and mutant checks, so this would
have cost hours in CI.

The register host and the AFE driver became processes of their own that the
run's tasks hand requests to, and the build fell to about 15 s. The sign-off
tool's build then failed on ``fork ... join``, whose sync variable its split
functions lose (``__Vfork_7__sync was not declared``). Every join became a
``join_none`` with a completion flag, after which the bench check passed:

::

    PASS  bench        14 of 14 items passed, 21 s
    figures: bench_pixel_cycles=256

That run was made on commit 0e5d7fe.
