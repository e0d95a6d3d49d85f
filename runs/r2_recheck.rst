Release 2.0 rebuilt, signed off again, and new cases
====================================================

Runs ``signoff_r2_recheck`` and ``r2_recheck``, on a new machine of the
same kind. Every level was rebuilt from committed files (``make frozen eco
handoff-1.0 le1m handoff-1.1 coded handoff-1.2 THREADS=4``, then ``make
r2-gds THREADS=4`` and ``make r2-bench handoff THREADS=4``). The 2.0 layout
came out with the figures of run ``r2_mend_layout`` (+57.1 ps SS setup,
+12.7 ps FF hold, 90,326 cells, router DRC 0), final DEF ac87264d... and
GDS ab0dcdcb..., so the picture of ``runs/r2_mend.png`` stands. The coded
level's final DEF is c334003c..., as in release 1.2.

Sign-off
--------

``signoff run signoff/oahu_mlse_r2.toml -j 8 -D build=build/r2 -D
eco=build/eco -D coded=build/coded --out build/signoff/oahu_mlse_r2`` at
3ffb1e3 (RTL and layout as at 9a91ccd), sign-off 1.6d::

    PASS  bench        16 of 16 items passed, 169 s
    PASS  equiv        6 of 6 items passed, 360 s
    PASS  slack        36 of 36 items passed, 576 s
    PASS  ir           2 of 2 items passed, 1100 s
    PASS  mutants      2 of 2 items passed, 1950 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_throughput_msym_s=204 synth_cells=70517 ... power_mw=40.89 ... setup_slack_ns=0.0596 hold_slack_ns=0.012255
    SIGNOFF PASS oahu_mlse_r2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure equals the record of ``signoff_r2_mend``. The mutant check
names the same survivors, now with their text::

    survivor 11 (all): r2/rtl/mlse_acs_array.sv:70: 'difference != 9'd0' stuck at 1 in '~difference[8] & (difference != 9'd0)', in the logic of u_acs_array.code_quad_state
    survivor 22 (all): r2/rtl/mlse_scheduler.sv:148: bit 21 of 'request & ~behind' stuck at 0 in 'if (!any[s]) begin', in the logic of u_scheduler.stream_pick

Release 1.2's sign-off was run again as well (run ``release_1_2b``,
``runs/release_1_2.rst``), since ``make r2-check-faults`` reads it.

Own checks
----------

``make r2-checks THREADS=4`` at 9ff603d passed every check: macro gates,
spares, spare clocks, chains, power table (40.890 mW), access count, macro
edges (88,320 against 88,320), bank check (12 of 12), the seven port cases,
the tie case, the coded and LE 1M load checks and the merge check (12 of 12
each), scan shift, reset simulation, SLVT 14.9% and the netlist proof.

``make r2-check-faults`` caught 12 of 13 at 9ff603d. Its ``release_1_2``
fault stopped at the macro-edge check's window test, because the mended RTL
runs the workload in 191,635 cycles and release 1.2 in 197,288::

    macro edges: FAIL, the activity window holds 197288 cycles and the counted run 191635

With ``--other-rtl`` the counts are now scaled to the other run's window
(by 1.0295), and at d06e308 the fault is caught with 8 of 8 macros over
their allowed edges, so ``13 of 13 faults caught``. The level's own run
still passes with every macro at its count.

Cases and their faults
----------------------

=============================  ===============================  ==========================================
target                         result                           meaning
=============================  ===============================  ==========================================
``r2-port-cases``              8 of 8 pass in 102 s             ``flush_all_streams`` worst 9,670 cycles,
                                                                least margin to 676 + 172 k 1,248
``r2-port-cases-flush-fault``  PASS, the case fails             a flush walked one step in 4 cycles takes
                                                                31,881 cycles against 27,508
``r2-port-cases-before``       PASS, 5 of 5 fail on df419f5
``r2-port-cases-mutant``       PASS, ``stream_symmetry``        survivor 95's bank
                               fails
``r2-port-cases-pick-mutant``  PASS, ``pick_order`` fails in    survivor 22 is caught by ``pick_order``
                               its first round
``r2-tie-case``                PASS, 7 streams together and
                               each alone
``r2-tie-mutant``              PASS, 5 of 7 streams fail        survivor 11 is caught by the tie case
``r2-coded-load-fault``        caught in ``coded_s2_packet``
``r2-le1m-load-check``         12 of 12, ``angle_step``
                               caught in 2 of 12
``r2-merge-fault``             caught in 12 of 12
``r2-survivor-read-fault``     caught in 10 of 12
=============================  ===============================  ==========================================

The first plant of survivor 22 (ab11a8b) masked stream 21 in the pick's
request register. Both flush cases stopped at their watchdog on it, but the
sign-off's mutant holds the bit only in the pick's search above the stream
last served, so stream 21 is still picked when the search wraps round. The
plant now does exactly that (3d93ccd), and on it the seven port cases of
that time passed with the figures of ``r2/rtl``. The port case
``pick_order`` was then written for the order of the set-aside pick. It
passes on ``r2/rtl`` (165 rounds, 4,998 frames) and fails on the plant in
its first round::

    pick_order               FAIL: round 0: beats in stream order 30,5,21, the round robin from stream 10 gives 21,30,5 (6 errors in all)

It also fails on df419f5, which has no set-aside frames (order 5, 21, 30),
so the port-case fault of ``make r2-check-faults`` now expects ``1 passed,
7 failed``. With that, ``make r2-check-faults`` at 88f7fe5 caught 13 of 13
again.

Not run: the sign-off of the frozen, 1.0 ECO and 1.1 levels (rebuilt, not
signed off again here), and ``r2-port-cases-mutant`` with a stream other
than 78. CI (``.ci/run`` from a fresh clone with an empty HOME) passed 17
of 17 at 9ff603d in 1,268 s.
