Power grid widened on M8 and M9 for the static IR drop
======================================================

The freeze sign-off failed only the static drop on VDD, at 2.19% against a
limit of 2% (run ``signoff_freeze``). This run finds where the drop builds up
and changes the top of the grid. The layout was rebuilt with ``make gds
BUILD=build/ir THREADS=4`` on commit 37a6511 with the new grid, and checked
with ``signoff run signoff/oahu_mlse.toml -D build=build/ir --only
power,ir,grid,routing,drc -j 8``.

Cause
-----

We reran the solver of the ``ir`` check on the freeze layout with the sheet
resistance of one layer group cut a thousandfold at a time. The drop that is
left shows how much of the 15.3 mV each group carries. Every run peaked at the
same clk_core tree buffer at (139.1, 50.5), at the west edge of the wide bay,
20 um north of the VDD bump at x = 138.4 um.

=========================  =================  ===========
layers made ideal          worst VDD drop     share
=========================  =================  ===========
none (freeze sign-off)     15.3 mV (2.19%)
M9                         8.9 mV             6.4 mV
M8                         12.2 mV            3.1 mV
M8, M9 and V8              8.1 mV             7.2 mV
M7                         12.3 mV            3.0 mV
M1, M2 and V1              11.9 mV            3.4 mV
M6 and V6                  13.9 mV            1.4 mV
M5 and V5                  13.8 mV            1.5 mV
V2 to V4 and V7 to V9      13.8 mV            1.5 mV
=========================  =================  ===========

M9 is thin (0.4 ohm a square) and each bump feeds a single 1.6 um strap, so
the strongest currents of the net sit in M9 and M8 beside the bumps (up to
4.8 mA in an M9 segment and 3.5 mA in M8, from ``VDD.current.csv``). Nearly
half of the drop builds up there. M8 and M9 carry no signals, so that is where
we changed the grid.

Fix
---

* M8 and M9 straps are 2.0 um wide instead of 1.6, the widest that the kit
  allows on these layers.
* M8 runs at 10.8 um instead of 21.6 um, so each M9 strap meets an M8 strap of
  its net every 10.8 um and hands its current down sooner.
* M9 keeps its 21.6 um pitch and offset, so every M9 strap still carries one
  bump. The VDD straps moved 0.4 um east with the wider straps, and the VDD
  feed points of ``[power]`` moved with them. The VSS straps did not move.

M5 to M7 are unchanged, so the signal tracks are the same.

Results
-------

Report lines of this run::

  PASS  grid         7 of 7 items passed, 135 s
  PASS  routing      6 of 6 items passed, 463 s
  PASS  power        4 of 4 items passed, 619 s
  PASS  drc          3 of 3 items passed, 761 s
  FAIL  ir           2 of 3 items passed, 788 s
          fail pending/drop/VDD: nothing fails under the pending row oahu_mlse:ir:drop/VDD: remove the row

The ``ir`` items themselves read::

  drop/VDD: 1.5074 % (at most 2), 10.6 mV at clkbuf_1_0__f_clk_core (139.104, 50.49)
  drop/VSS: 1.2589 % (at most 2), 8.81 mV at clkbuf_1_0__f_clk_core (139.104, 50.76)

The one failing item is the bookkeeping row for this drop in the list of
pending failures. It fails because the drop now passes, and it goes away once
that row is removed.

==================================  ====================  ====================
figure                              ``signoff_freeze``    this run
==================================  ====================  ====================
static IR drop, VDD                 2.19% (15.3 mV)       1.51% (10.6 mV)
static IR drop, VSS                 1.85% (12.9 mV)       1.26% (8.81 mV)
power in the workload               67.55 mW              67.53 mW
router violations                   0                     0
signal wire length                  460,362 um            461,062 um
drc violations                      0                     0
setup WNS / hold WNS, flow, final   +36.4 / +8.1 ps       +42.7 / +8.4 ps
placed cells (no taps or fill)      66,081                66,025
==================================  ====================  ====================

The grid change moves the whole layout, because the flow rebuilds from the
floorplan. A second build from the same inputs into another folder gave the
same DEF byte for byte.

Not checked
-----------

* Only grid, routing, drc, power and ir ran. Slack, clocks, electrical,
  placement, LVS and the other layout checks were not run on this layout.
  The flow's own timing report is the only timing figure above.
* The drc deck ran on 84 of the die's 420 windows, as in every run. The
  unjudged stock markers grew from 46,784 to 62,210, almost all of them
  V7.M8.AUX.2 (9,170 to 24,145), which every V7 array of the grid breaks.
  The denser and wider M8 straps have more of those arrays.
* Current density was not judged, because ASAP7 has no limits.
