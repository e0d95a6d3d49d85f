LE 1M functional ECO, first build
=================================

Run ``le1m_first``: ``make le1m`` at four threads on the working build, with
the RTL patch of commit 8375587 and the flow of commit f2914fe, starting from
the kit-update ECO's final database of ``signoff_clean``. Partial sign-off
runs followed on its final layout.

.. image:: le1m_eco.png

The picture shows the repaired layout, before fill, with the cells that the
ECO added in red:
the estimator sits between the second and third macro pairs, next to the
correlator and context logic that it taps, and the repair buffers are spread
along the changed nets.

Netlist
-------

The estimator was synthesized alone (2,421 cells, 301 flops, budget 2,500),
and the edits to the existing units were made by script on the 1.0 ECO
netlist (312 cells, budget 400):

=============================  =====  =====
change                         cells  flops
=============================  =====  =====
estimator (``u_preamble.``)    2,421  301
context store selects          252    0
ACS array growth flag          14     1
scheduler mark bit             9      2
soft demapper integral gate    15     0
hook-up inverters              22     0
removed (no longer read)       1
pins reconnected               264
=============================  =====  =====

A direct proof of the edited netlist against the patched RTL did not finish
within its 900 s budget. The edited netlist was therefore proved equal to a
synthesis of the patched RTL register by register, and that synthesis equal
to the patched RTL, each in about a minute. The final netlist was proved
against the same synthesis. The first edit list gated the integral term at
every reader of its register, which also changed the register's own hold
path; the register-by-register proof failed at once, and the edit now
covers only the paths into ``new_freq``.

Layout
------

The new flops take their clock from the nearest clk_core leaves, and five
leaf buffers were cloned, so no leaf drives more sinks than before (23). The
304 new flops went to 14 chains, which now hold up to 805 flops where the
longest 1.0 chain held 784. Placing the new cells at the centroid of their
connections alone left setup at -331 ps after four repair rounds, and the
stage failed, as it must. A global placement of the new cells alone, with
every other instance fixed, then legalization with every unchanged instance
locked, gave the table below.

Setup at SS and hold at FF, worst slack in ps, from the flow's own timing of
each stage (both modes, extracted with the updated rules from the routed
stages on):

=========================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
stage                      func SS     func SS     func FF     func FF     shift SS    shift SS    shift FF    shift FF
                           setup       hold        setup       hold        setup       hold        setup       hold
=========================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
1.0 ECO final              +37.2       +32.2       +254.0      +13.9       +6,381.2    +32.2       +6,677.6    +13.9
edits and placement        -756.6      +15.3       +61.6       -8.0        +6,247.3    +15.3       +6,576.9    -8.0
routed                     -677.6      +15.4       +135.8      +0.8        +6,319.0    +15.4       +6,647.9    +0.8
repaired (2 rounds)        +0.3        +32.3       +254.1      +13.9       +6,316.9    +32.3       +6,647.0    +13.9
final                      +0.3        +32.3       +254.1      +13.9       +6,316.9    +32.3       +6,647.0    +13.9
=========================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========

Cells against the 1.0 ECO (logic cells, taps, endcaps and fill aside). Kept
is a 1.0 ECO cell at its origin and orientation, as a share of the 1.0 ECO
count and of the stage's count:

=====================  ======  =====  =======  =======  =====  =================  ===
stage                  cells   added  removed  resized  moved  kept               DRC
=====================  ======  =====  =======  =======  =====  =================  ===
1.0 ECO final          67,745  0      0        0        0      100% / 100%
edits and placement    70,458  2,738  25       0        0      99.96% / 96.11%
routed                 70,458  2,738  25       0        0      99.96% / 96.11%    0
repaired               71,019  3,299  25       3        3      99.95% / 95.35%    0
final                  71,019  3,299  25       3        3      99.95% / 95.35%    0
=====================  ======  =====  =======  =======  =====  =================  ===

Static IR drop was not measured at the stages between. The flow's own
drop analysis stops on this grid (M8 and M9 carry no resistance in the
platform), so only the sign-off command's figures exist, from its whole runs
of the start and final layouts:

==============  =========  =========  ===============================
layout          VDD        VSS        run
==============  =========  =========  ===============================
1.0 ECO final   1.59%      1.28%      ``signoff_clean``, ECO level
1.1 final       1.62%      1.30%      ``le1m_recheck``
==============  =========  =========  ===============================

Against the first sign-off database the kept share is 99.98% and 92.95%, for
information: the plan measures 1.1 against the 1.0 ECO database. Every
macro is at its 1.0 ECO origin and orientation, the netlist holds no banned
cell, the scan shift passes through all 16 chains with the new chain table,
and the reset simulation passes. Each of these measures, the cell budget
and the netlist's register pairing failed on its planted fault (8 of 8,
``make le1m-check-faults``). The stages from the edit to the picture took
about four minutes.

Sign-off
--------

Partial runs of the sign-off command on this layout passed size, frozen,
equiv, electrical, slack, structure, placement, crossings, routing,
parasitics, rtl and clocks; antenna had nothing to judge. The sign-off read
setup +14.9 ps and hold +13.8 ps. The whole sign-off of the level is in run
``signoff_clean_1_1``.

The worst setup paths run inside the estimator's two CORDICs. Each
rotates one step a cycle: the step counter picks the arc constant and the
shift, and a 16-bit add of that constant into the angle register (``s_angle``
and ``u_angle``) or of the shifted vector into ``sx`` and ``sy`` follows
within the same cycle. In the sign-off's timing of the final layout at SS
(run ``le1m_recheck``) the worst are ``step_count[2]`` to ``s_angle[15]``
at +14.9 ps, ``z_new[0]`` to ``sy[10]`` at +16.2 ps and ``step_count[2]`` to
``u_angle[15]`` at +17.4 ps. The inverted ``step_count[2]`` drives 51 loads
ahead of a carry chain of six full adders and a lookahead of eight gates.
The estimator was synthesized alone against the full clock, and the repair
loop stops once the flow's own slack is positive, which it reads as +0.3 ps
on ``sample[12]`` to ``ux[9]``. So the estimator ends with no more than the
margin that repair leaves, and the sign-off's extraction reads about 15 ps
more. A stage of its own for the arc constant would remove the decode from
these paths.

Release 1.2 repairs on this database (run ``coded_eco``,
``runs/coded_eco.rst``). After its repair the worst setup path of the whole
block is still one of these, ``step_count[1]`` to ``u_angle[15]``, at +0.7
ps in the flow and +13.8 ps in the sign-off's timing at SS (run
``signoff_coded_first``).

Weak points: the margins are small. Setup is +0.3 ps in the flow, with the
worst paths inside the estimator, and about 240 more added cells would break
the 95% bar. The incremental global route does not report how many nets it
took up, and the router's recovery from DRT-1231 never ran here.
