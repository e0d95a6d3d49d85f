Whole sign-off at RTL freeze
============================

``make signoff SIGNOFF_FLAGS=--record`` on the RTL frozen at 8c7224a and the
flow of commit 5d03090 (the outline, fixed in the next commit, is the same
338 x 113 um core). It rebuilt synthesis to GDS at L = 4, ran the whole
``signoff run signoff/oahu_mlse.toml`` (31 minutes with -j 8) and the
project's own checks. The verdict is SIGNOFF FAIL on one item, the static IR
drop on VDD. The figures went to ``runs/signoff.csv``.

.. image:: signoff_freeze.png

Report lines::

  FAIL  ir           1 of 2 items passed, 1322 s
          fail drop/VDD: 2.1884 % (at most 2), 15.3 mV at clkbuf_1_0__f_clk_core (139.104, 50.49)
  PASS  slack        36 of 36 items passed       setup +46.97 ps (func SS), hold +2.58 ps (shift FF)
  PASS  clocks       16 of 16 items passed       skew 20.7 ps, port skew 10.5 ps, clock slew 49.4 ps
  PASS  mutants      2 of 2 items passed         93.3% of 30, 95.0% of 20 in control logic
  PASS  coverage     3 of 3 items passed         99.6% of lines, 99.1% of branches
  PASS  drc          3 of 3 items passed         0 violations beyond the stock markers
  PASS  lvs, routing, grid, macros, placement, electrical, equiv, rtl, gatesim, crossings,
        sdc, constrained, exceptions, corners, parasitics, power, size, structure, goals
  SIGNOFF FAIL oahu_mlse (not signed off): 27 passed; failed: ir

==============================  ==================  =====================
figure                          value               bar
==============================  ==================  =====================
setup slack, func, SS           +46.97 ps           >= 0
hold slack, worst (shift, FF)   +2.58 ps            >= 0
clock skew / port skew          20.7 / 10.5 ps      port window 48.8 ps
power in the workload           67.5 mW             (8 x 3 mW macros in)
static IR drop, VDD             2.19%               <= 2%
synthesized cells               54,378              150,000
placed cells / cell area        66,081 / 9,564 um2
utilization (cells, taps, macros)  54.9%
workload throughput             197 Msym/s          >= 160
==============================  ==================  =====================

The own checks of ``make signoff`` passed: the scan shift through all 16
chains (11,826 flops), the four-state reset simulation, the SLVT share (6.8%
of 66,081 cells against 28%), the floorplan check on the routed layout, the
banned-cell count (11,444 cells, all SDFHx1, each with its free site), and
the clock report (clk_core at SS: 267.8 ps insertion, 20.5 ps skew).

The drop is largest in the middle of the strip, halfway between the two bump
rows, at the root of the clk_core tree. An earlier layout of the same flow
read 1.99%, so the grid had no margin. The fix widens the top of the grid
(run ``ir_grid``). Not checked here: the kit update, which comes after the
first sign-off by ECO.
