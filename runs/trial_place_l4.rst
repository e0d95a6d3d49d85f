Trial placement at L = 4
========================

Commit 2ae3c1d, ``make place`` with L = 4: synthesis at SS, floorplan at 52%
utilization (cells and macros over the core), power grid, scan swap,
global placement, chain stitching, detailed placement and setup repair.
Timing is at the slow corner (SS) for setup and the fast corner (FF) for
hold, with ideal clocks, 5% derates and placement parasitics.

.. image:: trial_place_l4.png

============================  =========================
item                          figure
============================  =========================
die                           338.3 x 115.8 um
core                          334.0 x 111.5 um
standard-cell area            8,129 um2 (62,013 cells with taps and buffers)
macro area                    11,236 um2
setup WNS / TNS, SS           -25.4 ps / -0.70 ns
hold WNS / TNS, FF            -12.2 ps / -2.00 ns (before the tree)
scan chains                   16: one of 80 clk_reg flops, 15 of 719 or 720
banned cells for the update   10,647, all SDFHx1 (L)
============================  =========================

The worst setup paths, from ``setup_ends.txt``::

  u_acs_array.lane_branch0[2][2]/D      922.37  947.82  -25.45
  u_correlator.part_im[0][1][12]/D      918.01  942.42  -24.41
  u_derotator.g_slot[1].im_cos[19]/D    909.37  926.71  -17.34

The first starts at the derotator's cos and sin products and ends at a lane's
branch-metric register: the final add of the rotation, the shift and the
saturation share one cycle. The second runs from the correlator's group
counter through the sample multiplexer into the partial products. Both are
RTL paths, not placement ones, and go to the RTL, together with the
scheduler's 160-way selects and the ingress descriptor counter, which the
placement repair had to rebuild (-322 ps before repair at L = 8).

The placed design is within the -49 ps that the trial netlist allows, but
clock tree, routing and OCV will take more, so these paths are pipelined
before the first full pass. Hold at FF misses by 12 ps before the tree,
mostly on the context macros' write-data pins, which need about 50 ps of hold.

The picture shows the macros in four back-to-back pairs against the north
edge, their pin edges facing the bays between them. Cells spread across the
bays and the south band. The west bay (ingress and registers) is sparsely
used, because placement is not fenced and the correlator and scheduler pull
their logic toward the middle.

Not checked on this run: clock tree, routing, antennas, IR drop, DRC and LVS.
