Clean whole sign-off of three levels
====================================

Run ``signoff_clean_1_1``: ``make signoff SIGNOFF_FLAGS=--record`` in a fresh
clone at commit 68bf89e, with an empty build folder, ``THREADS=4`` for
synthesis and layout and ``SIGNOFF_JOBS=8`` (``-j 8``) for the sign-off
command. It rebuilt the frozen database, the kit-update ECO and the LE 1M
ECO, signed off each level and ran each level's own checks. It took 7,315 s
(2 h 2 min) from the first synthesis to the last own check, on 15 cores
with little else running. The clone has no lock folder beside it, so the
lock check had nothing to compare there; the release run compares it.

.. image:: le1m_eco.png

Verdicts::

    SIGNOFF PASS oahu_mlse: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS oahu_mlse_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS oahu_mlse_le1m: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    exit 0 after 7315 s

The make target's own checks all passed: on the frozen level the reset
simulation, scan shift, SLVT share (6.9%), floorplan and scan targets and
clock report; on the kit-update ECO the kept share (100.00% and 97.46%), no
banned cell, scan shift through all 16 chains, reset simulation, SLVT share,
floorplan targets and clock report; on the LE 1M ECO the kept share, banned
cells and macros (``le1m-measure``), the scan shift with the new chain
table, the reset simulation, the final netlist's register-by-register
equivalence with the synthesis of the patched RTL, and the preamble load
check with its fault::

    registers of build/le1m/layout/le1m_5_final.v against build/le1m/synth/oahu_mlse.v: exit 0
    load check: 12 of 12 runs passed in 57 s
    load check: fault eco/le1m/faults/angle_step.patch caught in 1 of 12 runs, 60 s

The target at commit 68bf89e did not yet run the LE 1M level's SLVT share,
floorplan targets and clock report, which commit dea9f85 added. They ran on
the working build, whose final DEF and GDS hash equal to this run's
(8e5938d4... and 988657ad...): SLVT 6.9% of 71,019 cells, 16 chains of 80 to
805 flops, clk_core skew 31.0 ps at SS against 40 planned. The kit-update
ECO's final DEF hashes to 4c798c6d..., as in ``signoff_clean``.

LE 1M level (sign-off command's figures):

=======================================  ==================
figure                                   le1m_5_final
=======================================  ==================
setup slack, func SS / TT / FF           +14.9, +203.6, +259.6 ps
hold slack, func SS / TT / FF            +28.7, +20.8, +13.8 ps
hold slack, shift FF                     +13.8 ps
clk_core skew, port skew                 29.4 ps, 11.9 ps
static IR drop                           1.62% (11.3 mV)
power in the workload                    69.1 mW
placed cells, synthesis cells            71,019, 57,045
added, removed, resized, moved           3,299, 25, 3, 3
frozen check (ports, pins, order,        4 of 4 items
outline)
mutants caught, all and control          27 of 30, 18 of 20
coverage, lines and branches             99.67%, 99.24%
bench throughput                         197 Msym/s
DRC, LVS, routing                        clean
=======================================  ==================

The five worst setup paths at SS (func)::

    0.0149 u_preamble.step_count[2] -> u_preamble.s_angle[15]
    0.0162 u_preamble.z_new[0]      -> u_preamble.sy[10]
    0.0174 u_preamble.step_count[2] -> u_preamble.u_angle[15]
    0.0197 u_correlator.corr[15]    -> u_derotator.g_slot[0].im_cos[20]
    0.0197 u_preamble.sample[25]    -> u_preamble.mag_now[11]

Four of the five lie inside the estimator, through its CORDIC and
magnitude steps. The worst hold is at FF in both modes, +13.8 ps, as on the
1.0 ECO. Frozen level: setup +56.8 ps, hold +3.5 ps, IR 1.51%; kit-update
ECO: setup +46.2 ps, hold +13.8 ps, IR 1.59%, the figures of
``signoff_clean``.

Not run here: the release bars (run ``release_1_1``), and CI (run at the
commits named in the README).
