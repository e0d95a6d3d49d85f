Release 2.0 layout
==================

Run ``r2_layout``: the re-spin's synthesis and layout stages (``make
r2-gds THREADS=4``) on the final RTL of run ``r2_rtl`` under the updated
kit, from empty folders in 411 s, at commit adba0b8 (the stage scripts as
in the clean run ``signoff_clean_2_0``). Two rebuilds gave the same
synthesis netlist, final DEF, netlist and GDS byte for byte.

.. image:: r2_layout.png

The outline, the 231 pins and their order are release 1.2's (read from
``r2/pins.def``), and the eight macros stand on the north edge in the same
data-flow order. Each macro's BUFx16f stands 2.6 to 4.0 um from its clock
pin, with its gate 4.0 to 5.2 um away.

=========  =====  ======  ======  ==========  =================  ==========
stage      time   cells   util.   setup, SS   hold, SS / FF      notes
=========  =====  ======  ======  ==========  =================  ==========
synthesis  9 s    58,407                                         12,504
                                                                 registers
place      41 s   61,229  55.1%   +62.0 ps    -1.6 / -6.8 ps     before the
                                                                 tree
cts        90 s   71,644  57.5%   +17.2 ps    +17.6 / +14.9 ps   1,059 clock
                                                                 buffers
grt        77 s   72,904  57.7%   +53.6 ps    +27.6 / +14.2 ps   no overflow
final      27 s   72,904  57.7%   +53.8 ps    +27.5 / +9.2 ps    no router
                                                                 DRC
=========  =====  ======  ======  ==========  =================  ==========

Cell counts leave out taps and fill, and the 640 spare cells with their 64
tie cells (8 groups in each of 8 regions along the strip). The flow's own
timing is read from its extraction with 5% derates in both modes.

The sign-off command's timing groups on this layout (run ``flow_timing3``,
``--only slack,electrical,clocks``)::

    PASS  electrical   13 of 13 items passed, 585 s
    PASS  slack        36 of 36 items passed, 587 s
    PASS  clocks       16 of 16 items passed, 1733 s
    figures: period_ns=0.97656 setup_slack_ns=0.064668 hold_slack_ns=0.010113

Setup is +64.7 ps at SS against the level's goal of +30 ps, hold +10.1 ps
at FF, the worst clock slew 36.2 ps at TT against 60 ps, skew 26.3 ps and
port skew 12.3 ps. The frozen check against coded_5_final (ports, pins, pin
order, outline) and the early check on the placed DEF passed too.

Clocks. 235 of the 307 gates have flops behind them, 9,776 flops in all
(at most 512 behind one gate). The placer left 90 gates away from their
flops, and the flow moves each to its flops' centre before the tree (the
farthest from 73.5 to 8.0 um), so every bank gate drives its flops
without a buffer level. Each macro gate hangs on the input net of a leaf
buffer, one level above the leaves, and the macro clock arrives 15 to 30 ps
after the mean of the flops that feed and read it at SS (7 to 21 ps at
FF), about as in release 1.2 (23 ps). Hanging the gates two levels up
brought the offsets to -19 to +5 ps but broke hold at the frame-buffer
inputs (-12.8 ps at FF), so the flow stays at one level.

What failed on the way, and the fix:

* Placement repair without a setup margin stopped at +1.9 ps. Repair now
  aims at 40 ps.
* Synthesis leaves one tie cell for the whole design, which gave 46 slew
  misses on the spare inputs, and the placer's repair deleted spare
  inverters and buffers. Each group now gets its own tie at the floorplan,
  and the spare cells are locked before placement.
* Spare clock pins hung on leaves after the tree gave 96 ps of clock slew
  (72 ps at TT in the sign-off's clock check). They stay ordinary sinks of
  the tree, on ungated leaves (``make r2-spare-clocks``).
* The first sign-off timing run failed the port-buffer item on 7 scan
  outputs, whose chains end on locked spare flops. Spare flops are freed
  before the port buffers go in.
* Keeping a quarter of every routing layer left one to three global-route
  edges over capacity. The router keeps 25% of M2 and M3 and 15% of M4 to
  M7, and both global routes end without overflow.
* The SRAM input hold paths lost about 17 ps between the routed estimate
  and extraction. Hold repair gives the macro clock pins 23 ps of extra
  hold uncertainty.

Not measured here: power, static drop, DRC and LVS, which the whole
sign-off of the level gives (run ``signoff_clean_2_0``).
