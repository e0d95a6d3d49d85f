Clean whole sign-off of three levels after the patience change
==============================================================

Run ``signoff_clean_1_1c``: ``make signoff THREADS=4 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` in a fresh clone at commit 8330b9c, on a 15-core
machine (48 GiB) whose build cache was empty. Commit 8330b9c gives the LE 1M
level ``patience = 4`` (run ``equiv_time_1_1``) and changes nothing else
that the target builds or checks, apart from the names that the ECO measure
prints. For most of the run other work shared the cores: model studies on
up to eight processes, syntheses and bench builds of the 1.2 RTL on four,
and one short partial sign-off.

It took 7,707 s (2 h 8 min) and exited 0::

    SIGNOFF PASS oahu_mlse: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS oahu_mlse_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS oahu_mlse_le1m: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    exit 0 after 7707 s

The clone has no lock folder beside it, so the lock was not compared; the
release run compares it (run ``release_1_1c``).

Equivalence check
-----------------

==============  =========  =========================  =================
level           equiv, s   time-out, s (patience)     share of time-out
==============  =========  =========================  =================
frozen          386        1,200 (1)                  32%
1.0 ECO         421        1,200 (1)                  35%
1.1 LE 1M       1,104      4,800 (4)                  23%
==============  =========  =========================  =================

Each check ran beside the other checks of its level at ``-j 8`` and the work
named above. The LE 1M check decided every register in under a quarter of
its time-out, where the failing run on another machine had reached the
1,200 s time-out with 39 registers undecided.

Own checks
----------

Every own check of the three levels passed. From the target's log::

    frozen:  scan shift: all 16 chains pass (11826 flops, 1232 cycles); RESET PASS;
             vt share: pass, SLVT is 6.9% of 66025 cells; 16 chains of 80 to 784 flops;
             build/frozen/layout/5_2_route.def: passes the floorplan and scan targets
    1.0 ECO: kept of frozen 100.00%, kept of ECO 97.46%, macros at frozen place 8 of 8;
             eco measures: PASS; scan shift: all 16 chains pass; RESET PASS;
             vt share: pass, SLVT is 6.7% of 67745 cells
    1.1:     kept of 1.0 ECO 99.95%, kept of 1.1 ECO 95.35%, macros at 1.0 ECO place 8 of 8;
             eco measures: PASS; scan shift: all 16 chains pass (12130 flops, 1253 cycles);
             RESET PASS; registers of build/le1m/layout/le1m_5_final.v against
             build/le1m/synth/oahu_mlse.v: exit 0; vt share: pass, SLVT is 6.9% of 71019 cells;
             16 chains of 80 to 805 flops; load check: 12 of 12 runs passed in 52 s;
             load check: fault eco/le1m/faults/angle_step.patch caught in 1 of 12 runs

Reproduction
------------

``--record`` wrote the figures of ``runs/signoff.csv`` unchanged, and the
databases hash as in runs ``signoff_clean_1_1b`` and ``frozen_reference``:
frozen ``6_final.def`` 5cadb3ca..., kit-update ECO ``eco_final.def``
4c798c6d... and ``eco_final.gds`` 1b8f6750..., LE 1M ``le1m_5_final.def``
8e5938d4... and ``le1m_5_final.gds`` 988657ad..., LE 1M picture 88c51ab4....
The figures are those of ``signoff_clean_1_1``: setup +56.8, +46.2 and
+14.9 ps, hold +3.5, +13.8 and +13.8 ps, IR drop 1.51%, 1.59% and 1.62%.

On this machine ``make le1m-check-faults`` at commit a9da144 also caught 8
of 8 faults with the renamed measure output. Not run here: ``make
check-faults`` (10 faults of the frozen level, caught in run
``signoff_clean_1_1b``) and CI.
