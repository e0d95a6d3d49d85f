Clean whole sign-off of three levels on a new machine
=====================================================

Run ``signoff_clean_1_1b``: ``make signoff SIGNOFF_FLAGS=--record`` in a
fresh clone at commit 4a15c63, on a machine whose build cache had been
emptied, with ``THREADS=4`` for synthesis and layout and ``SIGNOFF_JOBS=8``
(``-j 8``) for the sign-off command. At that commit the target runs every
own check of the three levels, the LE 1M level's SLVT share, floorplan
targets and clock report included, which the earlier clean run
(``signoff_clean_1_1``, commit 68bf89e) did not yet run.

It took 7,989 s (2 h 13 min). For about 80 of those minutes other work ran
on the same 15 cores: three CI runs from fresh clones and some bench builds.
The earlier run, with little else running, took 7,315 s.

Verdicts::

    SIGNOFF PASS oahu_mlse: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS oahu_mlse_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS oahu_mlse_le1m: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    exit 0 after 7989 s

The clone has no lock folder beside it, so the lock was not compared here;
the release run compares it (``runs/release_1_1.rst``).

Own checks of the LE 1M level, from the target's log::

    eco measures: PASS (kept of 1.0 ECO 99.95%, kept of 1.1 ECO 95.35%, macros at 1.0 ECO place 8 of 8, no banned cell)
    scan shift: all 16 chains pass (12130 flops, 1253 cycles)
    RESET PASS
    registers of build/le1m/layout/le1m_5_final.v against build/le1m/synth/oahu_mlse.v: exit 0
    vt share: pass, SLVT is 6.9% of 71019 cells (at most 28%)
    note: 16 chains of 80 to 805 flops
    build/le1m/layout/le1m_4_repair.def: passes the floorplan and scan targets
    clk_core  slow   12057     277.0       330      31.0       40      11.9      48.8     17.6     63.9
    load check: 12 of 12 runs passed in 49 s
    load check: fault eco/le1m/faults/angle_step.patch caught in 1 of 12 runs, 49 s

The first line is a summary of the measure's output. At this commit the
measure printed its start database as "frozen" and the ECO as "ECO"
whatever the level, so its lines read "kept of frozen 99.95%" where the
start is the kit-update ECO. The summary above names the databases as the
measure now prints them. Against the frozen reference the LE 1M layout
keeps 99.98% and 92.95% (run record of the LE 1M ECO).

The frozen level's scan shift (16 chains, 11,826 flops), reset simulation,
SLVT share (6.9% of 66,025), floorplan targets and clock report passed, and
so did the kit-update ECO's measures, scan shift, reset simulation, SLVT
share (6.7% of 67,745), floorplan targets and clock report.

Reproduction
------------

Every figure that ``--record`` wrote equals the committed
``runs/signoff.csv``, so the file was unchanged. The databases hash as in
the earlier builds:

=========================================  ==============
file                                       sha256 (start)
=========================================  ==============
frozen ``6_final.def``, ``.v``, ``.gds``   as ``runs/frozen.sha256``
kit-update ECO ``eco_final.def``           4c798c6d...
kit-update ECO ``eco_final.gds``           1b8f6750...
LE 1M ``le1m_5_final.def``                 8e5938d4...
LE 1M ``le1m_5_final.gds``                 988657ad...
LE 1M layout picture                       88c51ab4...
=========================================  ==============

So the figures of ``signoff_clean_1_1`` stand, and the committed picture
``le1m_eco.png`` is this run's picture too.

After the run, in a clone at commit 7dba16e with a copy of this run's
build folders, ``make check-faults BUILD=build/frozen`` caught 10 of 10
faults (the survivor-read check's late-write fault among them) and ``make
le1m-check-faults`` caught 8 of 8. Neither target rebuilt a stage.

Not run here: the release bars (run ``release_1_1b``) and CI (README).
