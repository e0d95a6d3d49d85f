First routed layout at L = 4
============================

Commit 644b7de with the RTL of the working tree at 17:03, ``make BUILD=build/route
route final gds handoff``: synthesis, floorplan, placement, clock trees,
global and detailed routing, fill, extraction, GDS and the hand-off views.
Timing is the flow's own, at SS for setup and FF for hold, with 5% derates.

.. image:: route_l4.png

The first detailed route stopped at once on every SRAM pin::

  [ERROR DRT-0073] No access point for u_context.u_ctx0.u_macro/rd_out[0]
  (fakeram_256x128). 2133 pins have none ... 2133 pins of blocks lie on no
  track of their layer

The floorplan puts the macro row against the north edge of the core, whose
height follows the cell area. At that height the macros stood at
y = 30.750 um, and their M4 pins, 0.060 um above the macro's origin, fell
between the M4 tracks (0.012 um plus multiples of 0.048). In a trial with
the macros 30 nm lower, the router found a way into every pin, so the floorplan
now takes the macro row down onto a multiple of 0.048 um. The pins of every
later run are on tracks whatever the core height.

The route then closed in 11 s with no violation. Every stage from the clock
tree to the extracted final report took under a minute on four threads, and
the GDS merge about one and a half.

============================  ===========  ===========  ===========  ===========
figure                        placed       clock tree   global route final
============================  ===========  ===========  ===========  ===========
setup WNS, SS                 +39.2 ps     +25.6 ps     +10.8 ps     +17.6 ps
hold WNS, FF                  -12.0 ps     +10.0 ps     +10.0 ps     +5.5 ps
clk_core skew, SS                          28.8 ps                   26.4 ps
clk_core insertion, SS                     279.7 ps                  254.2 ps
port register offset, SS                   15.8 ps                   14.9 ps
SRAM clock after the flops                 +40.3 ps                  +18.0 ps
overflow                                                0            0
router violations                                                    0
============================  ===========  ===========  ===========  ===========

The final layout has 63,595 cells (9,339 um2) besides taps and fill, 832
clock buffers on ``clk_core`` and 25 on ``clk_reg``. Global routing left no
overflow (the tightest gcell at 94% of what the detailed router can fill).
Static drop in the flow's own analysis, with the default feed at the M9
pins, read 11.0% on VDD and 11.5% on VSS at SS. That figure has no bumps and
the flow's default activity, so it only says that the drop needs the
sign-off check with the real bumps.

Two faults were found on this layout and are mended in the flow
(``route_l4_fix``):

* 771 hold buffers were BUFx4, added by the hold passes inside setup repair,
  which did not go through the BUFx2-only hold repair.
* One clock gate had been sized to ``ICGx6p67DC``, a fractional drive that
  the platform's don't-use list (``*x1p*``, ``*xp*``) misses and the kit
  update bans.

Unchecked here: the sign-off command's own timing and drop (see
``signoff_l4``), and the IR drop at the real bumps.
