Clean whole sign-off of five levels
===================================

Run ``signoff_clean_2_0``: ``make signoff THREADS=4 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` in a fresh clone at commit f9f67da, with
``r2/design.json`` taken from commit a3a1c1f before the 2.0 level began
(its workload run had to be named ``test=workload``, as the level's locked
power limits name it; run ``power1`` had found no such run). On a 15-core
machine with an empty build folder it took 166 min and exited 2, with CI
beside it for 23 min::

    SIGNOFF PASS oahu_mlse: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS oahu_mlse_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS oahu_mlse_le1m: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS oahu_mlse_coded: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL oahu_mlse_r2 (not signed off): 20 passed; failed: design, bench, coverage, mutants, gatesim, power, ir, goals

The four release 1.x levels passed as before, and their databases hash as
recorded (frozen DEF 5cadb3ca..., coded_5_final DEF c334003c...). The 2.0
level's final DEF and GDS equal those of the working build of run
``r2_layout`` by hash (DEF bf6006c2..., GDS 5dda4b5c...).

Cause of the 2.0 failures. ``make signoff`` at f9f67da built the level's
layout but not its bench, the 1.2 bench with the 1.1 patch that ``make
r2-bench`` writes into ``build/r2``, so every check that runs the bench
stopped at once::

    ERROR bench        0 of 1 items passed, 0 s
            error run: the design's bench: there is no file build/r2/src/tb/oahu_mlse_tb.sv

The power table and the macro-edge check, which read the power run, failed
with it, and the hand-off views stopped on a missing environment variable of
the view step. Both are fixed in the Makefile (``make signoff`` makes
``r2-bench`` before the level, and the view step passes the outline file;
``make handoff`` then wrote the ten views in 12 s).

Every check of the level that does not run the bench passed on the clean
database: equivalence (146 s of 1,200), rtl, structure, crossings, frozen
(ports, pins, pin order and outline of coded_5_final), placement, macros,
grid, routing, DRC (0 violations), LVS, corners, parasitics, slack, clocks,
electrical, sdc, constrained and exceptions. Setup is +64.7 ps at SS, hold
+10.1 ps at FF, clock slew 36.2 ps at TT, skew 26.3 ps and port skew
12.3 ps. Of its own checks, the macro gates, spares (64 groups in 8
regions), spare clocks, chains (827 to 828 flops), scan shift (16 chains,
12,490 flops), reset simulation, SLVT share (9.5%) and the register-by-
register proof passed. The checks that failed were run again on the clean
database, with the bench in place (run ``signoff_clean_2_0_function``).

Equivalence checks of the run, against their time-outs: frozen 638 s of
1,200, 1.0 ECO 243 s of 1,200, 1.1 772 s of 4,800, 1.2 746 s of 4,800, 2.0
146 s of 1,200. The frozen check took 53% of its time-out, beside the
other checks at ``-j 8`` and CI; the issue's bar of half is missed there
by 38 s, where the earlier clean runs read 284 to 386 s.
