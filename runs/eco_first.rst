Kit-update ECO, first build and sign-off
========================================

The ECO flow (``make eco``) ran with the scripts of commit eb8b4f3 on a copy
of the frozen database of run ``frozen_reference``, with the updated kit written by
``scripts/kit_update.py``. Each stage's timing below is the flow's own, from
an extraction with the updated rules, both modes at both corners with the
5% derates. The sign-off command's timing group (``make eco-timing``) ran on
the result before the whole sign-off.

.. image:: eco_first.png

The picture is of the repaired layout before fill, and shows the frozen
placement, since no cell moved.

Timing after each stage
-----------------------

===================================  ============  ===========  ============  ============
stage                                setup SS, ps  hold SS, ps  hold FF, ps   hold FF,
                                     (func)        (func)       (func)        shift, ps
===================================  ============  ===========  ============  ============
frozen, installed rules              +42.7         +20.6        +8.4          +3.0
frozen, updated rules (what-if)      +36.1         +22.2        +8.5          +4.3
swaps and new routes (what-if)       +37.2         +21.1        +8.7          +4.1
repair round 1, routed               +37.2         +32.2        +13.9         +13.9
final, with fill                     +37.2         +32.2        +13.9         +13.9
sign-off, frozen (``signoff_final``) +56.8         +20.7        +8.3          +3.5
sign-off, ECO (timing group)         +46.2         +29.2        +13.8         +13.8
===================================  ============  ===========  ============  ============

Setup at FF and in shift has hundreds of ps or more in hand at every stage
and is left out. The raised capacitance costs 6.6 ps of setup on the
frozen netlist, and the swaps alone gain 1.1 ps back. Hold at FF in shift
is the tightest check throughout, on the scan links behind the clock gates,
which the flow times with ``scan_en`` free.

Worst paths of the two what-ifs, from the flow's reports
(``eco_0_whatif_*`` and ``eco_2_reroute_*`` in ``build/eco/layout``)::

  frozen, updated rules
    setup func SS  +36.1 ps  u_correlator.row[0][24] -> u_correlator.part_re[0][0][10]
    hold  func FF   +8.5 ps  u_traceback.g_entry[4].stored[2]/SI
    hold  shift FF  +4.3 ps  u_reg_bridge.rst_q/D
  swaps and new routes
    setup func SS  +37.2 ps  u_correlator.row[0][24] -> u_correlator.part_re[0][0][10]
    setup func SS  +39.3 ps  u_ingress.desc_select[48] -> u_frame_buffer.u_fb2.u_macro
    hold  func FF   +8.7 ps  u_context.u_ctx0.u_macro/wd_in[66]
    hold  shift FF  +4.1 ps  u_reg_bridge.rst_q/D

The repair was sized from these: no setup repair was needed, and hold had
to be padded to 10 ps at the scan links, the SRAM write data and the reset
register of the register bridge.

What the ECO changed
--------------------

=======================================  =======
item                                     count
=======================================  =======
SDFHx1 swapped to SDFHx2 in place        11,452
nets that lost their wires at the swap   24,895
of them clock leaf nets, routed first    758
nets of other cells in the new outlines  0
hold buffers (BUFx2) added               1,720
cells resized by repair                  20
cells moved                              0
nets changed by repair and routed again  3,471
=======================================  =======

The repair found no setup, slew or capacitance miss and one round sufficed.
Hold before repair was +4.1 ps at worst (three ends under the 5 ps bar of
the loop), and the pass padded every end under 10 ps, which took 1,720
buffers. The detailed router routed the 24,895 nets of the swap in 9
seconds with no violation, and ``check_wiring`` found no open.

``make eco-measure``::

  frozen logic instances        66025
  ECO logic instances           67745
  kept                          66025
    of which resized            11472
  moved                             0
  removed                           0
  added                          1720
  kept of frozen              100.00%
  kept of ECO                  97.46%
  macros at frozen place       8 of 8
  banned cell                 DEF  netlist
  total                         0        0
  eco measures: PASS

Sign-off
--------

The timing group passed (36 slack items, clocks, electrical, sdc,
constrained, exceptions) in 23 minutes. The whole sign-off of
``signoff/oahu_mlse_eco.toml`` then failed on two checks::

  FAIL  frozen       4 of 5 items passed
        fail logic: 11925 changes: in_ready (its logic differs from u_ingress.in_ready$_DFF_P_.QN on), ...
  ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for oahu_mlse_eco: run once with --record, and commit it
  SIGNOFF FAIL oahu_mlse_eco (not signed off): 28 passed; failed: frozen, record

Everything else passed: routing, DRC (0 violations beyond the stock
markers), LVS, IR drop 1.59% on VDD, equivalence, gate simulation, power
67.7 mW, mutants.

The frozen check reads the start layout with the configuration's Liberty,
which is the updated kit's, and the frozen layout's 11,452 SDFHx1 flops
have no view there. Every output behind one of them then read as changed.
A trial configuration that gave the check a library of just SDFHx1 from the
installed kit (``--only frozen``) passed all five items. The ECO
configuration now names such a library (``scripts/frozen_views.py``) as each
corner's ``extra_lib``. No ECO instance uses it, which ``make eco-measure``
shows. The record check needs a run with ``--record``, which the clean
whole sign-off of both levels gives (run ``signoff_clean``).

Not covered by this run: the clean rebuild from a fresh checkout, and the
release bars.
