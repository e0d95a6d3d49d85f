Equivalence check time of the LE 1M level
=========================================

A clean ``make signoff`` at commit ce6aba7 on another machine of the same
kind (THREADS=4, -j 8) ended with the frozen and kit-update ECO levels
passing and the LE 1M level failing one check::

    ERROR equiv        5 of 6 items passed, 1200 s
            error registers: 39 of 12144 registers' next states are undecided: u_correlator.part_im[0][1][16], u_correlator.part_re[1][1][16], u_preamble.sum_im[10], u_preamble.sum_im[11], u_preamble.sum_im[12] and 34 more
    SIGNOFF FAIL oahu_mlse_le1m (not signed off): 29 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults

The same check had passed in runs ``signoff_clean_1_1``,
``signoff_clean_1_1b``, ``release_1_1`` and ``release_1_1b``. An undecided
point fails, so the level's verdict depended on the machine and its load.

Runs
----

On this machine the three levels were rebuilt from empty build folders at
commit ce6aba7 (``make frozen``, ``make eco handoff-1.0``, ``make le1m
handoff``, THREADS=4, 15 minutes in all). The frozen final DEF, the 1.0 ECO
DEF and GDS and the LE 1M DEF and GDS hash as recorded in run
``signoff_clean_1_1b``. Then, at commit a9da144, whose sign-off
configuration is that of ce6aba7:

==================  ===========================================  ==========  ============
run                 command                                      equiv, s    verdict
==================  ===========================================  ==========  ============
``le1m_recheck``    the whole level, ``-j 8``, with a model run  1,343       SIGNOFF PASS
                    of four processes beside it
``le1m_equiv_a``    ``--only equiv -j 2``, little else running   458         equiv pass
``le1m_equiv_b``    the same, with patience 0.25                 482         equiv pass
==================  ===========================================  ==========  ============

``le1m_recheck`` took 2,280 s and passed 30 checks, lock and record among
them, with the figures of ``signoff_clean_1_1`` (setup +14.9 ps, hold
+13.8 ps, IR drop 1.62% on VDD and 1.30% on VSS, 69.1 mW).

The check builds a miter of the final netlist and ``files.synth``, the flat
synthesis of the whole patched RTL, and sweeps it in two passes of the SAT
engine. Its files show where the time goes. Alone, the first pass took 42 s
and left a remainder of 54,825 bytes, and the second pass took 378 s on that
remainder. In ``le1m_recheck`` the first pass ended about eight minutes
after the run started and the second fourteen minutes later, so the check ran three times as
long beside the level's other checks. The patience of 0.25 in
``le1m_equiv_b`` did not shorten the second pass (420 s), so that run tells
nothing about how the time-out is applied below a patience of 1.

Cause
-----

The registers that stay hard are the top bits of sums of products: the
correlator's partial correlations (samples times reference-table entries)
and the estimator's sums of complex products. In the LE 1M final netlist
the correlator is still the 1.0 synthesis, since the ECO keeps every
unchanged cell in place, and the estimator is its own synthesis, while
``files.synth`` maps both anew as part of one flat netlist. The cone of
``u_correlator.part_im[0][1][16]`` shows it: 641 cells in the frozen
synthesis and 657 in the flat synthesis of the patched RTL, with the same
137 full adders but different select logic (for example 72 against 76
AO32 and 20 against 33 OA332 cells). The check therefore has to prove these
adder trees equal across two structures, with few internal points to cut
at. The frozen and 1.0 ECO levels compare their layouts with the netlist
that they were built from: their checks also leave a remainder for the
second pass, but of 32,699 bytes, which took 2.3 and 2.8 minutes in run
``signoff_clean_1_1c``, where the LE 1M remainder of 54,825 bytes took 11
minutes.

Fix
---

The layout is not changed. ``files.synth`` stays the flat synthesis of the
patched RTL. In ``le1m_recheck`` the sign-off's RTL check proved 79 of
12,168 registers' next states and rested 12,344 of 37,684 compare points on
random runs, so this proof is the sign-off's only complete one between the patched RTL's synthesis and the layout, and
comparing the layout with its own edited netlist would drop it. The level
sets ``patience = 4``, which gives every tool of its run four times its
time-out, with the measured times as its reason. The clean run that follows
this change records the check's time in a whole ``make signoff``.

Result
------

In the clean run that followed (``signoff_clean_1_1c``, commit 8330b9c,
``make signoff`` with THREADS=4 and ``-j 8`` and other work beside it) the
LE 1M check passed in 1,104 s, 23% of its time-out of 4,800 s, and the
frozen and 1.0 ECO checks in 386 and 421 s, 32% and 35% of theirs. Every
level gave SIGNOFF PASS with the recorded figures and the same databases.
