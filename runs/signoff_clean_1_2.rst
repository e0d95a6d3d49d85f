Clean whole sign-off of four levels
===================================

Run ``signoff_clean_1_2``: ``make signoff THREADS=4 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` in a fresh clone at commit ffe9e31, on a 15-core
machine (48 GiB) with an empty build folder. It is the first clean run of
the coded-mode level, and it rebuilt and signed off the frozen database,
the kit-update ECO, the LE 1M ECO and the coded-mode ECO one after the
other. CI ran beside it three times (about 11 minutes each).

It took 6,893 s (1 h 55 min) and exited 0::

    SIGNOFF PASS oahu_mlse: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS oahu_mlse_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS oahu_mlse_le1m: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS oahu_mlse_coded: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The clone has no lock folder beside it, so the lock was not compared; the
release run compares it (run ``release_1_2``). ``--record`` added the coded
level's rows to ``runs/signoff.csv`` and left the rows of the other three
levels as they were.

Equivalence check
-----------------

==============  =========  =========================  =================
level           equiv, s   time-out, s (patience)     share of time-out
==============  =========  =========================  =================
frozen          284        1,200 (1)                  24%
1.0 ECO         278        1,200 (1)                  23%
1.1 LE 1M       485        4,800 (4)                  10%
1.2 coded       578        4,800 (4)                  12%
==============  =========  =========================  =================

Every level's check decided in under half of its time-out. Each ran beside
the other checks of its level at ``-j 8``.

Own checks
----------

Every own check of the four levels passed. The coded level's, from the
target's log::

    kept of 1.1 ECO              99.71%
    kept of 1.2 ECO              95.98%
    macros at 1.1 ECO place      8 of 8
    eco measures: PASS
    scan shift: all 16 chains pass (12412 flops, 1272 cycles)
    RESET PASS
    registers of build/coded/layout/coded_5_final.v against build/coded/synth/oahu_mlse.v: exit 0
    vt share: pass, SLVT is 7.2% of 73777 cells (at most 28%)
    build/coded/layout/coded_4_repair.def: passes the floorplan and scan targets
    coded load check: 12 of 12 runs passed in 36 s

The frozen, kit-update and LE 1M levels gave the lines of
``signoff_clean_1_1c`` (kept 100.00% and 97.46% for the 1.0 ECO, 99.95%
and 95.35% for 1.1, every scan shift and reset simulation passing, the LE
1M load check 12 of 12 with its fault caught).

Reproduction
------------

The databases hash as in the earlier clean runs and the working build:
frozen ``6_final.def`` 5cadb3ca..., kit-update ECO ``eco_final.def``
4c798c6d... and ``eco_final.gds`` 1b8f6750..., LE 1M ``le1m_5_final.def``
8e5938d4... and ``le1m_5_final.gds`` 988657ad..., and the coded-mode ECO's
``coded_5_final.def`` c334003c... and ``coded_5_final.gds`` 1baf0455...,
the same as those of run ``coded_eco`` on the working build. The coded
level's figures are those of ``signoff_coded_first``: setup +13.8 ps, hold
+13.8 ps, static drop 1.66% (VDD) and 1.34% (VSS), 70.2 mW in the workload,
58,690 cells at synthesis. Its mutant check caught 27 of 30 and 18 of 20
(``signoff_coded_first``, before the two streams for survivor 98: 26 and
17). The survivors left are 24, 26, 95 and 110, those of release 1.0, and
29, which cannot change its test's result (``doc/verification.rst``,
section Release 1.2).

Not run here: ``make check-faults``, ``make le1m-check-faults`` and ``make
coded-check-faults`` (each run on the working build: 10, 8 and 8 faults
caught, runs ``signoff_clean_1_1b``, ``signoff_clean_1_1c`` and
``coded_eco``).
