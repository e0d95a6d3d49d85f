Release 2.0 power in the workload
=================================

Run ``power2``: the sign-off command's power check alone on the re-spin's
final layout of run ``r2_layout`` (``signoff run signoff/oahu_mlse_r2.toml
--only power -j 2``, 12 min 46 s), with the level's design file at commit
a3a1c1f::

    PASS  power        4 of 4 items passed, 763 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    figures: power_mw=40.424

Power is taken at TT over the whole workload run of the locked bench, from
its start, with the activity of the final netlist simulated with the
Liberty cells, and with the 3 mW a macro that the limits add. The level's
limit is 50 mW, so 9.6 mW remain. ``scripts/power_table.py`` splits it by
kind against release 1.2 (run ``release_1_2``, ``runs/power_1_2.csv``):

====================  ===========  ===========  ==========
kind                  1.2, mW      2.0, mW      change
====================  ===========  ===========  ==========
SRAM clock pins       22.037       1.233        -20.804
SRAM other pins       0.016        0.006        -0.010
SRAM leakage          1.031        1.031        0
SRAM constant         24.000       24.000       0
flops                 12.809       5.153        -7.656
clock-tree buffers    5.557        4.189        -1.368
clock gates           0.057        0.267        +0.210
other logic           4.661        4.545        -0.116
total                 70.168       40.424       -29.744
====================  ===========  ===========  ==========

Flops by unit, in mW:

================  =====  =====
unit              1.2    2.0
================  =====  =====
u_scheduler       6.387  0.470
u_ingress         1.098  0.216
u_acs_array       1.194  0.930
u_correlator      1.170  1.008
u_soft_demap      0.684  0.324
u_preamble        0.565  0.453
u_coded_preamble  0.457  0.421
u_derotator       0.518  0.515
u_regs            0.306  0.305
u_traceback       0.246  0.245
u_spare           (none) 0.083
================  =====  =====

The plan expected 43.9 mW (*Oahu-MLSE specification*, section Power
re-spin). The SRAM clock pins came to the 1.23 mW that the access count
gave, and the stream banks cut the scheduler's flops from 6.39 to
0.47 mW, close to the planned 4.5 mW saving plus the marks behind their own
gate. The 30 further gates of the RTL's third step, which the plan had not
counted, took another 2.3 mW off the ingress, soft demapper, ACS array,
correlator and LE 1M estimator flops. The clock tree fell by 1.4 mW,
although it has 147 more buffers, because the branches behind the gates
are still in most cycles. The gates themselves take 0.27 mW, and the 64
spare flops, clocked on every cycle, 0.08 mW.

The run's power leaves out the internal power that the macro's Liberty
gives on its address and data pins (0.40 mW by Liberty, which the table's
script notes); that share is the same in both releases. The figures rest
on the macro's single timing and power view, so the SRAM rows are
estimates. Static drop was not part of this run.
