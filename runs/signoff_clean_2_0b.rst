Clean whole sign-off of five levels, with the 2.0 record
========================================================

.. image:: signoff_clean_2_0b.png

Run ``signoff_clean_2_0b``: ``make signoff THREADS=4 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record R2_SIGNOFF_FLAGS=--release`` in a fresh clone at
commit cacbf29, on a 15-core machine with an empty build folder (the
machine had been replaced, so every level was rebuilt from the committed
files). It took 134 min. The four release 1.x levels ended in SIGNOFF PASS
with every own check passing::

    SIGNOFF PASS oahu_mlse: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS oahu_mlse_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS oahu_mlse_le1m: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS oahu_mlse_coded: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The 2.0 level's run in that command stopped at once, since the sign-off
command does not take ``--record`` and ``--release`` together::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

So the level was then signed off on the same clone and databases with
``signoff run signoff/oahu_mlse_r2.toml -j 12 -D build=build/r2 -D
eco=build/eco -D coded=build/coded --record`` (1,573 s), ::

    SIGNOFF PASS oahu_mlse_r2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

and after the record was committed, the release bars were applied in a run
of their own, ``signoff run signoff/oahu_mlse_r2.toml -j 12 -D
build=build/r2 -D eco=build/eco -D coded=build/coded --release --out
build/signoff/oahu_mlse_r2_release`` at commit 416525e (run
``release_2_0``, 1,592 s; equivalence 195 s)::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS oahu_mlse_r2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Its figures went into ``runs/signoff.csv`` (commit 416525e): setup
+64.7 ps at SS, hold +10.1 ps at FF, 40.424 mW in the whole workload run at
TT, 58,399 cells at synthesis, 197 Msym/s, 73,608 placed cells. Excerpts of
the level's report::

    PASS  equiv        6 of 6 items passed, 185 s
    PASS  frozen       4 of 4 items passed, 242 s
    PASS  coverage     3 of 3 items passed, 286 s        (lines 99.71%, branches 99.74%)
    PASS  lvs          7 of 7 items passed, 381 s
    PASS  slack        36 of 36 items passed, 510 s
    PASS  drc          3 of 3 items passed, 1168 s
    PASS  power        4 of 4 items passed, 1169 s
    PASS  mutants      2 of 2 items passed, 1286 s       (26 of 30, 17 of 20)
    PASS  ir           2 of 2 items passed, 1289 s       (0.63%, 4.4 mV)
    PASS  clocks       16 of 16 items passed, 1559 s     (slew 36.2 ps at TT, skew 26.3 ps, port skew 12.3 ps)

Mutant survivors of the draw: 10, 24, 27, 28, 94, 108 and 109, as in run
``r2_rtl``.

Databases. The frozen final DEF hashes to 5cadb3ca... and release 1.2's
``coded_5_final.def`` to c334003c..., as recorded before; the 2.0 final DEF
(bf6006c2...) and GDS (5dda4b5c...) equal by hash those of runs
``r2_layout`` and ``signoff_clean_2_0``, so this picture is the same
layout as ``runs/r2_layout.png``.

Equivalence checks against their time-outs: frozen 216 s of 1,200 (18%),
1.0 ECO 335 s of 1,200 (28%), 1.1 734 s of 4,800 (15%), 1.2 626 s of 4,800
(13%), 2.0 185 s of 1,200 (15%). Every level decided in under half of its
time-out in this run, with no CI beside it.

Own checks of the 2.0 level in ``make signoff``: macro gates, spares (64
groups of 10 cells in 8 regions), spare clocks (128 pins on 67 leaf nets),
chains (clk_reg 80 flops, clk_core 827 and 828), access count, scan shift
(16 chains, 12,490 flops), reset simulation, SLVT share (9.5% of 73,608)
and the register-by-register proof (equivalent) passed. The power table
and the macro-edge check stopped there, since they read the level's
sign-off run, which had not run; after the record run ``make
r2-power-table r2-access-count r2-macro-edges`` on the clone passed::

    IR drop now:
      drop/VDD pass: 0.63171 % (at most 2), 4.42 mV at _061455_ (220.671, 107.19)
      drop/VSS pass: 0.57843 % (at most 2), 4.05 mV at clkbuf_leaf_354_clk_core (220.401, 111.78)
    power table: pass, 40.424 mW against power_mw 40.424 mW (+0.0000, 8 macros)
    macro edges: pass, 8 macros with 88320 edges against 88320 allowed

Power by kind against release 1.2 (run ``release_1_2``) in mW: SRAM clock
pins 22.037 to 1.233, flops 12.809 to 5.153, clock-tree buffers 5.557 to
4.189, clock gates 0.057 to 0.266, other logic 4.661 to 4.545, SRAM
leakage 1.031 and the 24 mW that the limits add for the macros unchanged;
in all 70.168 to 40.424. Release 1.2's static drop was 1.66% (VDD) and
1.34% (VSS).
