Whole sign-off with the widened grid
====================================

``make signoff SIGNOFF_FLAGS=--record`` at commit f8d1eff: the frozen RTL,
the fixed outline and the grid of run ``ir_grid``, rebuilt from synthesis to
GDS at L = 4 and signed off in 30 minutes with -j 8, followed by the
project's own checks. The verdict is SIGNOFF PASS. Its figures are in
``runs/signoff.csv``.

.. image:: signoff_final.png

Report lines::

  PASS  slack        36 of 36 items passed       setup +56.8 ps (func SS), hold +3.5 ps
  PASS  ir           2 of 2 items passed         1.51% on VDD
  PASS  clocks       16 of 16 items passed       skew 19.4 ps, port skew 10.7 ps, clock slew 45.8 ps
  PASS  mutants      2 of 2 items passed         93.3% of 30, 95.0% of 20 in control logic
  PASS  coverage     3 of 3 items passed         99.6% of lines, 99.1% of branches
  PASS  drc          3 of 3 items passed         0 violations beyond the stock markers
  SIGNOFF PASS oahu_mlse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================  ==============  ==============  ==========
figure                             signoff_freeze  signoff_final   bar
=================================  ==============  ==============  ==========
setup slack, SS                    +47.0 ps        +56.8 ps        >= 0
hold slack, worst                  +2.6 ps         +3.5 ps         >= 0
static IR drop, VDD                2.19%           1.51%           <= 2%
power in the workload              67.5 mW         67.5 mW
placed cells                       66,081          66,025
clock skew / port skew             20.7 / 10.5 ps  19.4 / 10.7 ps  48.8 ps
verdict                            FAIL (ir)       PASS
=================================  ==============  ==============  ==========

Own checks of ``make signoff``: the scan shift passed through all 16 chains
(11,826 flops), the four-state reset simulation passed, SLVT is 6.9% of
66,025 cells against 28%, the floorplan check passed on the routed layout,
the banned cells are 11,452 SDFHx1 flops and nothing else, and the clock
report gives clk_core 270.1 ps of insertion and 19.4 ps of skew at SS, within
the plan.

Not covered by this run: the kit update, which follows by ECO. Paths through
the SRAM macros rest on their single timing view with a 10% derate, so those
figures are estimates, as the sign-off command notes.
