Coded-mode functional ECO
=========================

Run ``coded_eco``: ``make coded`` at eight threads on the working build, at
commit b0e27b5 (third RTL version of commit cad4249), starting from the LE
1M ECO's final database (``le1m_5_final``, DEF hash 8e5938d4...) under the
updated kit. The measures, the fault check and a whole sign-off of the
level followed on its final layout.

.. image:: coded_eco.png

The picture shows the repaired layout before fill, with the cells that the
ECO added in red. The coded estimator sits beside the LE 1M estimator
between the second and third macro pairs, where the context store, the
correlator and the scheduler it reads are.

Netlist
-------

The coded estimator is synthesized alone (2,130 cells, 279 flops, budget
2,300) and spliced in under ``u_coded_preamble.``. The edits to existing
units are made by ``scripts/coded_edits.py`` on the 1.1 netlist:

=============================================  =====  =====
change                                         cells  flops
=============================================  =====  =====
coded estimator (``u_coded_preamble.``)        2,130  279
context store write pins                       49     0
hook-up inverters                              42     0
LE 1M estimator in coded bursts                127    1
scheduler (mark, best state, merge, restart)   108    2
traceback (empty job)                          10     0
removed (no longer read)                       69
pins reconnected                               812
=============================================  =====  =====

The specification gave the edits 300 cells, stated for the RTL at
synthesis, where the third version's edits come to about 140 (run
``coded_rtl_third``). The netlist takes 336, because the 1.1 netlist has
no net of its own for some changed terms and they are built again from
registers: the head's pending restart (an AND over 160 streams, 68 cells),
the reduced sample that the coded estimator borrows (copied from the
patched LE 1M estimator synthesized alone), and the traceback's empty job.
Estimator and edits together take 2,466 of the 2,600 cells budgeted for
both. The netlist step's own limit for the edits is the LE 1M level's 400.

Most changes of the scheduler, traceback and LE 1M estimator sit in cones
that they share with unchanged logic. The script finds the net that
carries the changed term by its function on random register values and
mends it there: the best-state enable (``burst_done`` without the code-step
term) and bit 3, the merge push, the traceback offer, the code restart, and
the LE 1M estimator's sample slot, CORDIC turn, U sum, operand select and
load enable. The first tries copied the changed registers' cones from the
synthesis of the patched RTL instead. That matched nets that agree on the
random values but not always (a register whose next state equals its own
output unless an issue comes, which random values rarely give), and the
register-by-register proof failed on them each time. Random values also
made rare terms of one-hot selects look constant, so the script's
simulation holds the descriptor and traceback candidate selects one-hot.

The edited netlist was proved equal to the synthesis of the patched RTL
register by register, and that synthesis equal to the patched RTL, in
under a minute each::

    Verdict: EQUIVALENT (exit 0): ... mode strict, register by register, assuming inputs held at constants: scan_en=0
    Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free

Layout
------

The 282 new flops take their clock from the nearest clk_core leaves, with
eight leaf buffers cloned so that no leaf drives more than 23 sinks, as
before. They went to 15 chains, which now hold up to 824 flops (805 in
1.1). 3,671 nets were routed incrementally with no DRC violation, and the
repair loop of the kit-update ECO ran three rounds in both modes at SS and
FF.

Setup at SS and hold at FF, worst slack in ps, from the flow's own timing
of each stage (both modes, extracted with the updated rules from the
routed stage on):

=======================  ==========  =========  ===========  ==========
stage                    func setup  func hold  shift setup  shift hold
=======================  ==========  =========  ===========  ==========
1.1 ECO final            0.3         13.9       6316.9       13.9
edits placed (estimate)  -1240.3     0.0        6241.6       0.0
routed                   -1305.1     -0.5       6306.2       -0.5
repaired                 0.7         13.9       6305.8       13.9
final                    0.7         13.9       6305.8       13.9
=======================  ==========  =========  ===========  ==========

Cells against the 1.1 ECO (logic cells, taps and fill aside); kept is of
the 1.1 count and of the stage's count:

=======================  ======  =====  =======  =======  =====  =================  ===  ==============
stage                    cells   added  removed  resized  moved  kept               DRC  IR drop
=======================  ======  =====  =======  =======  =====  =================  ===  ==============
1.1 ECO final            71,019  0      0        0        0      100% / 100%        0    see below
edits placed             73,399  2,474  94       0        0      99.86% / 96.62%    -    not measured
routed                   73,399  2,474  94       0        0      99.86% / 96.62%    0    not measured
repaired                 73,777  2,852  94       144      108    99.71% / 95.98%    0    not measured
final                    73,777  2,852  94       144      108    99.71% / 95.98%    0    see below
=======================  ======  =====  =======  =======  =====  =================  ===  ==============

The flow's own drop analysis stops on this grid (``runs/le1m_eco.rst``), so
the stages between were not measured. The start and final figures come
from the sign-off runs below.

The worst setup paths of release 1.1 ran inside its estimator, from
``u_preamble.step_count`` to ``s_angle`` and ``u_angle`` (+0.3 ps in the
flow, +14.9 ps at sign-off). After the 1.2 repair the same path,
``u_preamble.step_count[1]`` to ``u_preamble.u_angle[15]``, is still the
worst in the flow's timing, at +0.7 ps, and in the sign-off's timing at
SS, at +13.8 ps (below). Its cause is the one that the 1.1
record gives (the arc constant decoded from the step count and a 16-bit
add in one cycle), and the 1.2 repair on the same database left it where
the 1.1 repair had.

Measures
--------

``make coded-checks`` passed every measure on the final layout::

    kept of 1.1 ECO              99.71%
    kept of 1.2 ECO              95.98%
    macros at 1.1 ECO place      8 of 8
    eco measures: PASS
    scan shift: all 16 chains pass (12412 flops, 1272 cycles)
    RESET PASS
    registers of build/coded/layout/coded_5_final.v against build/coded/synth/oahu_mlse.v: exit 0
    vt share: pass, SLVT is 7.2% of 73777 cells (at most 28%)
    build/coded/layout/coded_4_repair.def: passes the floorplan and scan targets

For information, 99.81% of the 1.0 ECO's cells and 99.85% of the frozen
reference's are still in place (91.65% and 89.35% of the 1.2 count).
``make coded-check-faults`` caught each planted fault (8 of 8): a moved
cell, added cells, a moved macro, a banned cell, a broken chain, an open
reset net, the estimator's budget at 100 cells, and one gate changed in the
edited netlist.

Sign-off
--------

Run ``signoff_coded_first``: a whole ``signoff run
signoff/oahu_mlse_coded.toml -j 8`` on the final layout (version 1.6d,
1,628 s, the mutant check being the longest). Every check passed but the
record, which fails until the level's figures are recorded by a clean
run::

    PASS  frozen       4 of 4 items passed, 225 s
    PASS  slack        36 of 36 items passed, 501 s
    PASS  equiv        6 of 6 items passed, 873 s
    PASS  ir           2 of 2 items passed, 1300 s
    PASS  drc          3 of 3 items passed, 1425 s
    PASS  mutants      2 of 2 items passed, 1628 s
            error run: runs/signoff.csv has no row for oahu_mlse_coded: run once with --record, and commit it
    SIGNOFF FAIL oahu_mlse_coded (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

======================================  ==================  ==================
figure                                  1.1 (le1m_5_final)  1.2 (coded_5_final)
======================================  ==================  ==================
setup slack, func SS                    +14.9 ps            +13.8 ps
hold slack, FF, both modes              +13.8 ps            +13.8 ps
static IR drop, VDD and VSS             1.62%, 1.30%        1.66%, 1.34%
clk_core skew, port skew (SS)           29.4 ps, 11.9 ps    32.4 ps, 13.1 ps
clock slew (TT)                         not listed          54.3 ps of 60
power in the workload                   69.1 mW             70.2 mW
synthesis of the patched RTL            57,045 cells        58,690 cells
mutants caught                          27 of 30, 18 of 20  26 of 30, 17 of 20
equivalence check                       1,104 s of 4,800    873 s of 4,800
======================================  ==================  ==================

The 1.1 figures are those of ``signoff_clean_1_1c``. The IR drop of 1.1
came from that run and of 1.2 from this one, so the table above has the
start and final drop of the ECO (the worst VDD point of 1.2 is at the
root clock buffer). The sign-off's setup slack of +13.8 ps sits 13 ps above the
flow's +0.7 ps, as in 1.1.

Two of the mutant check's survivors lie in logic that release 1.2 added or
uses anew: the reduced sample's saturation test as the coded estimator
reads it (survivor 29, ``u_preamble.sample[6]`` stuck at 1 in ``scaled >
127``) and the coded estimator's miss flag at late count 12 (survivor 98,
``late == 4'd12`` stuck at 0). The others are those of release 1.1.
