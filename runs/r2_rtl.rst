Release 2.0 RTL, power changes
==============================

Run ``r2_rtl``: the power changes of *Oahu-MLSE specification*, section
Power re-spin (release 2.0), made on the folded RTL in five steps, each
checked with the locked bench (12 of 12 runs at 197 Msym/s after every
step, with the output beats and every context write-back equal to those of
the folded RTL at every cycle in a side comparison):

=====  =======  =========================================================
step   commit   change
=====  =======  =========================================================
1      b3afc41  each macro clocked through its own gate and a BUFx16f,
                chip enable tied high (macro clock edges in the workload
                from 1,578,304 to 88,320, 5.6%)
2      ad3a77d  160 stream banks of 23 flops in the scheduler, each behind
                its own gate (open on 0.11% of bank cycles in the
                workload)
3      479b4fc  30 more gates on register groups loaded in a minority of
                cycles (scheduler, ingress, correlator, soft demapper, ACS
                array, LE 1M estimator)
4      89b6b2a  the LE 1M estimator's CORDIC takes its arc constant from a
                register loaded one cycle ahead
5      62583aa  64 spare groups of 10 cells
=====  =======  =========================================================

Synthesis under the updated kit (``make r2-synth``, ideal clocks):

=============================  ===========  ===========
figure                         folded RTL   final RTL
=============================  ===========  ===========
cells                          58,636       58,407
registers                      12,426       12,504
clock gates                    45           307
worst slack, ideal clock       -134.4 ps    -101.6 ps
total negative slack           -55,465 ps   -6,868 ps
=============================  ===========  ===========

The final count includes the 640 spare cells and the 8 macro buffers.
Registers on the free-running clock fell from 9,164 before the re-spin to
2,648 (a count of a generic synthesis).

Checks on the final RTL (commit 62583aa)::

    signoff run signoff/oahu_mlse_r2.toml --only design,bench,coverage,mutants -j 6

    PASS  coverage     lines 99.711% (1,724 of 1,729), branches 99.743% (777 of 779)
    PASS  mutants      86.667 % (at least 85), 26 of 30 caught; 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
          survivor 10 (all): mlse_acs_array.sv:70: 'difference != 9'd0' stuck at 1, in the logic of u_acs_array.code_quad_state
          survivor 24 (all): mlse_survivor.sv:42: u_scheduler.merge_ready inverted
          survivor 27 (all): mlse_survivor.sv:91: u_survivor.write_valid stuck at 1, in the logic of u_survivor.merge_done
          survivor 28 (all): mlse_preamble.sv:90: u_preamble.sample[6] stuck at 1 in 'scaled > 10'sd127'
          survivor 94 (control): mlse_scheduler.sv:918: job_flush stuck at 1 in 'accept_here && job_flush', in stream_bank[78].first_q
          survivor 108 (control): mlse_soft_demap.sv:132: start_pipe[7] stuck at 1 as the condition of 'if (start_pipe[3 + F])'
          survivor 109 (control): mlse_survivor.sv:136: u_survivor.macro_enable[0] stuck at 1

The mutant draw moved with the edited text, so it is not the draw of run
``r2_fold``. The counts are at the bars (26 of 30 against 26, 17 of 20
against 14), one below the folded RTL's in each. Survivors 24, 27 and 28
are release 1.2's (24, 26 and 29 there), and 108 is the soft demapper's
110. Survivor 109 holds the first survivor macro's gate open: the macro is
then clocked on every cycle and reads a word that nothing takes, so only
power changes. The sign-off command sets such a mutant aside when the enable
is the macro's chip enable, but here the enable is the gate's. The level's
own check of macro clock edges (``make r2-macro-edges``) is the test for
it, on the workload run of a whole sign-off. Survivor 94 lets an accepted
periodic job clear ``first`` of stream 78 as a flush would, which the
twelve cases do not reach. Survivor 10 and 94 have no stronger case yet;
the bench is locked, and a stronger case would be proposed beside it.

The RTL simulation of the twelve runs takes 29 s (17.3 s for the folded
RTL), because the banks add 160 gated clocks, so it stays under the
sign-off's 40 s.

Bound checks on ``r2/rtl``, by copies of the scripts that read the level's
design file (the scripts in ``scripts/`` read the earlier levels'):

==========================  =========================  =====================
check                       result on the final RTL    planted fault
==========================  =========================  =====================
coded load check            12 of 12, 33 coded and     theta_round caught in
                            8 LE 1M loads equal        coded_s2_packet
merge-queue check           12 of 12                   merge_ready: 0 of 12
survivor-read check         fails 5 of 12, on the      (not run)
                            folded RTL alike
==========================  =========================  =====================

The survivor-read check models the merge rule of release 1.0 and fails
alike on the folded RTL, so it does not fit release 1.2's function, and it
stays listed. The LE 1M load check reads release 1.1's bench and cases and
was not run; the coded load check compares the LE 1M loads too.
