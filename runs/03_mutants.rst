Mutant runs
===========

Sign-off draws 30 mutants over all modules and 20 more in control logic,
and the bench must catch 85% and 70% of them.

========================== ============ ============ =====================
run                        all          control      commit
========================== ============ ============ =====================
top, first bench           26 of 30     at least 14  91dc256
partition, workload only   23 of 30     12 of 20     0b38a39
partition, every run       passes       passes       0b38a39 with all runs
========================== ============ ============ =====================

The first top run left five survivors. The BIST data polarity of one
partition, bit 4 of the relayed status and the test-mode reset bypass were
each caught once the bist run corrupted every bank in turn and the reset_reg
run gained a test-mode section (commit 0b38a39). Two survivors change
nothing that a host keeping the four-phase protocol can see: the first
stage of the register-port reset synchronizer stuck at 1 moves the return
of an acknowledge from R+4 to R+5 reg_clk edges, both inside the
specification, and an arm flag held for one cycle instead of sixteen is
visible only in cycles A+3 to A+8 after the access, which no protocol-keeping
host can read. They are listed in ``tb/README.rst``.

The partition's configuration at first gave its bench only the workload
run, so BIST mutants survived (23 of 30, 12 of 20, a fail). With every run
of the top's bench it passes, and these survivors remain for better tests:
``relay_out_first`` after reset, the BIST sequencer's wait count and element
decode, ``bist_data`` stuck at 1, a bank control's ``emit_read`` stuck at 1,
and ``u_control.delayed_valid`` after reset.
