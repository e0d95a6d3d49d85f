Release 2.0, folded RTL before the power changes
================================================

Run ``r2_fold``: the sign-off command's design, bench, coverage and mutant
checks on ``r2/rtl`` at commit 5bbaa51, where the tree holds release 1.2's
patched sources unchanged (the 1.1 and 1.2 patches folded in), with the
locked bench of release 1.2 (the frozen bench with the 1.1 bench patch, the
macro model and ``eco/coded/cases``). The run was made in a separate work
tree of that commit, so that the power changes that landed meanwhile did
not reach it::

    signoff run signoff/oahu_mlse_r2.toml --only design,bench,coverage,mutants -j 6

    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        16 of 16 items passed, 40 s
    PASS  coverage     3 of 3 items passed, 67 s
    PASS  mutants      2 of 2 items passed, 455 s
          note: survivor 24 (all): r2/rtl/mlse_survivor.sv:42: u_scheduler.merge_ready inverted
          note: survivor 26 (all): r2/rtl/mlse_survivor.sv:91: u_survivor.write_valid stuck at 1 in 'if (!rst_q) begin', in the logic of u_survivor.merge_done
          note: survivor 29 (all): r2/rtl/mlse_preamble.sv:89: u_preamble.sample[6] stuck at 1 in 'scaled > 10'sd127', in the logic of u_coded_preamble.share_sample
          note: survivor 95 (control): r2/rtl/mlse_scheduler.sv:808: u_scheduler.fresh stuck at 1 in 'if (issue_here) begin', in the logic of u_scheduler.best
          note: survivor 110 (control): r2/rtl/mlse_soft_demap.sv:131: u_soft_demap.start_pipe[7] stuck at 1 as the condition of 'if (start_pipe[3 + F]) begin'
    figures: bench_throughput_msym_s=197

The bench passes 12 of 12 runs at 197 Msym/s, so the folded tree decodes
as release 1.2 does (every beat is compared with the 1.2 model's). The
mutant draw of the new level catches 27 of 30 over all modules and 18 of
20 in control logic, against bars of 26 and 14, the same counts as release
1.2. Survivors 24, 26 and 29 are release 1.2's own (``tb/README.rst``,
*Oahu-MLSE verification plan*, section Release 1.2): the merge handshake's
inverted ready and ``merge_done`` held at 1 are shown harmless in the
twelve cases by ``make merge-check`` and ``make merge-mutant-check``, and
bit 6 of the reduced sample in its saturation test cannot change that
test's result. Survivors 95 and 110 are control mutants of the scheduler
and the soft demapper that the bench does not reach; both stay listed.

The same checks run again on the final RTL of the level, after the power
changes, in the level's whole sign-off.
