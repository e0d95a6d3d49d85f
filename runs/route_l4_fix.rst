Routed layout at L = 4 after the first sign-off
===============================================

Commit 644b7de with the RTL of the working tree at 18:08, ``make
BUILD=build/route gds handoff``, then ``signoff run`` with ``--only`` on the
layout classes that failed in ``signoff_l4``. Three layouts were made in a
row, each a few minutes from the clock tree to the GDS. The last one is
described here and is the one in ``build/route``.

.. image:: route_l4_fix.png

The picture shows the routed cells before fill, with the macros in four
back-to-back pairs against the north edge.

Causes and fixes
----------------

The first sign-off found slew misses, ports without a buffer and a hold miss
in scan shift (``signoff_l4``), and the first layout had two cells that the
kit update bans (``route_l4``). The flow changed as follows:

* The clock tree stage first puts a buffer on every switching port.
* Setup repair leaves weak buffers behind, so the limits are repaired again
  after it, with a fifth of the slew limit in hand.
* The hold buffers that setup repair adds on its own become BUFx2 of the
  same Vt before the hold pass.
* One more hold pass runs with the hold waiver of the reset pins lifted,
  which pads the path from each reset pin to the first synchronizer stage.
* The fractional drives that the platform's list misses (``ICGx2p67DC``,
  ``ICGx5p33DC``, ``ICGx6p67DC`` and the three ``CKINVDC`` cells) are barred
  from the clock tree stage on.

The second layout (``route_l4_b``) still failed ``electrical``::

  FAIL electrical  slew/func/SS: 34 pins over; worst rebuffer696/A 0.3462 ns (at most 0.32)

Every one of the 34 pins lay in the buffer tree of ``scan_en``. Under the
functional constraints ``scan_en`` and ``scan_mode`` are constant, so the
flow's timer saw no slew on their trees and never repaired them. The limits
are now repaired with both constants lifted, and the constraints are read
again afterwards. The third layout (``route_l4_c``) then passed ``electrical`` and ``slack``,
but the floorplan check found 1,826 scan flops without the free site beside
them that their swap to SDFHx2 needs. The padding that keeps that site is set
in the placement session only, so the clock tree and global route stages now
set it again before they legalize. The fourth layout passes.

Results
-------

=====================================  ====================  ====================
figure                                 ``route_l4``          this run
=====================================  ====================  ====================
setup WNS, sign-off, SS                +29.1 ps              +47.0 ps
hold WNS, sign-off, worst mode         -59.2 ps (shift)      +2.6 ps
slew misses, sign-off                  12                    0
ports without a buffer                 13                    0
hold buffers other than BUFx2          771                   0
banned cells other than SDFHx1         1 (ICGx6p67DC)        0
scan flops without a free site         not checked           0
setup WNS / hold WNS, flow, final      +17.6 / +5.5 ps       +36.4 / +8.1 ps
clk_core skew / insertion, SS          26.4 / 254.2 ps       20.5 / 267.8 ps
port register offset, SS               14.9 ps               10.3 ps
cells (no taps or fill)                63,595                66,081
cell area                              9,339 um2             9,564 um2
router violations                      0                     0
=====================================  ====================  ====================

The sign-off's own checks of this layout, from ``make`` with the layout held:
``scan-shift`` shifted all 16 chains (11,826 flops), ``reset-sim`` printed
RESET PASS, ``vt-share`` counted 6.8% SLVT, ``banned-final`` found only the
11,401 SDFHx1 scan flops, ``check-final`` passed on the routed DEF, and the
clock report is within the clock plan. The hand-off views were written.

The second layout also ran the timing and layout groups in full. Its
supply drop at the bumps of the configuration read 1.99% (13.95 mV, limit
2%) at 66.9 mW, of which 47.1 mW is the SRAMs', so the two rows of bumps
meet the limit with almost nothing in hand.

Not checked on this layout: DRC, LVS, routing, clocks, power and drop, and
the logic and function groups. DRC, LVS and routing passed on ``route_l4``,
routing, clocks and the drop on the second layout. The ``sdc`` check fails on
the port limits for the scan ports and the shift mode, which the layout does
not touch.
