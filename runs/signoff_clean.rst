Whole sign-off of both levels from a clean checkout
===================================================

``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` ran in a
fresh clone of commit 51bbbfb with an empty build folder, from 22:08 to
23:18. It rebuilt the frozen database (``make frozen``), signed it off under
the installed kit and ran its own checks, then wrote the updated kit, built
the ECO and the hand-off views and signed the ECO off under the updated kit
with its own checks. The make target ended with exit 0.

.. image:: signoff_clean.png

The picture is the ECO layout before fill.

Report lines::

  SIGNOFF PASS oahu_mlse: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS oahu_mlse_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  PASS  frozen       5 of 5 items passed
  PASS  ir           drop/VDD 1.5893 % (at most 2), drop/VSS 1.2786 %          (ECO)
  PASS  drc          0 violations beyond the stock markers                      (both)
  PASS  routing      0 of 70562 signal nets open, 0 violations, 0 shorts        (ECO)

The lock check has nothing to compare in a clone outside the project's
folder, and ``--record`` writes the figures instead of comparing them, so
both are not applicable here. ``runs/signoff.csv`` holds the recorded
figures. The frozen database hashed to ``runs/frozen.sha256`` for the third
time, and the ECO's final DEF and GDS equal those of run ``eco_first``
(sha256 4c798c6d... and 1b8f6750...).

Own checks, all passed::

  frozen  scan shift: all 16 chains pass (11826 flops, 1232 cycles)
          RESET PASS
          vt share: pass, SLVT is 6.9% of 66025 cells (at most 28%)
          build/frozen/layout/5_2_route.def: passes the floorplan and scan targets
          banned: 11452 SDFHx1_ASAP7_75t_L and nothing else
          clock report: clk_core 270.1 ps insertion, 19.4 ps skew at SS
  ECO     eco measures: PASS (kept 100.00% of frozen, 97.46% of ECO, macros 8 of 8, banned 0)
          scan shift: all 16 chains pass (11826 flops, 1232 cycles)
          RESET PASS
          vt share: pass, SLVT is 6.7% of 67745 cells (at most 28%)
          build/eco/layout/eco_3_repair.def: passes the floorplan and scan targets
          clock report: clk_core 275.5 ps insertion, 20.0 ps skew at SS

Before and after
----------------

Slack in ps, setup and hold, from the flow's extraction for the ECO stages
(``build/eco/layout/*_timing.txt``) and from the sign-off command for the two
signed-off databases. The what-if stage ran in the same clone right after
the sign-off (``make eco-whatif``), since 51bbbfb did not yet include it in
``make signoff``.

=================================  ============  ==========  =============  ============
stage                              func SS       func FF     shift SS       shift FF
=================================  ============  ==========  =============  ============
frozen, installed rules (flow)     +42.7, +20.6  +259, +8.4  +6400, +20.6   +6684, +3.0
frozen, updated rules (what-if)    +36.1, +22.2  +253, +8.5  +6379, +22.2   +6677, +4.3
after swaps and new routes         +37.2, +21.1  +254, +8.7  +6381, +21.1   +6678, +4.1
after repair, routed               +37.2, +32.2  +254, +13.9 +6381, +32.2   +6678, +13.9
final, with fill                   +37.2, +32.2  +254, +13.9 +6381, +32.2   +6678, +13.9
frozen, sign-off                   +56.8, +20.7  +261, +8.3  +6404, +20.7   +6686, +3.5
ECO, sign-off                      +46.2, +29.2  +260, +13.8 +6383, +29.2   +6677, +13.8
=================================  ============  ==========  =============  ============

=======================================  ===========  ===========
figure                                   frozen       ECO
=======================================  ===========  ===========
placed standard cells (fill aside)       66,025       67,745
cells swapped in place (SDFHx1)          (none)       11,452
cells added (BUFx2 for hold)             (none)       1,720
cells resized (swaps and repair)         (none)       11,472
cells moved or removed                   (none)       0
kept of frozen, of ECO                   (reference)  100%, 97.46%
banned cells                             11,452       0
nets routed again (sign-off's count)     (none)       27,814
static IR drop, VDD and VSS              1.51, 1.26%  1.59, 1.28%
power in the workload                    67.5 mW      67.7 mW
DRC violations beyond stock markers      0            0
clock skew, port skew                    19.4, 10.7   19.8, 10.9 ps
=======================================  ===========  ===========

Worst paths
-----------

From the sign-off command's timing reports of each level, across modes and
corners, one line per path and mode::

  frozen setup
     +56.8 ps  func  SS  u_context.stage_metrics[37]     ->  u_acs_array.quad_max[1][8]
     +56.9 ps  func  SS  u_ingress.desc_select[44]       ->  u_frame_buffer.u_fb2.u_macro
     +57.0 ps  func  SS  u_acs_array.lead_max[1]         ->  u_acs_array.lane_branch1[2][5]
     +57.7 ps  func  SS  u_correlator.row[0][24]         ->  u_correlator.part_re[0][0][10]
     +58.6 ps  func  SS  u_acs_array.lead_max[1]         ->  u_acs_array.lane_branch0[2][4]
  frozen hold
      +3.5 ps  shift FF  reg_rst_n                       ->  u_reg_bridge.rst_q
      +8.3 ps  func  FF  u_context.wb_metrics[128]       ->  u_context.stage_code[69]
      +8.3 ps  shift FF  u_context.wb_metrics[128]       ->  u_context.stage_code[69]
      +8.3 ps  func  FF  u_traceback.g_entry[7].stored[2] -> u_traceback.g_entry[4].stored[2]
      +8.3 ps  shift FF  u_traceback.g_entry[7].stored[2] -> u_traceback.g_entry[4].stored[2]
  ECO setup
     +46.2 ps  func  SS  u_ingress.desc_select[44]       ->  u_frame_buffer.u_fb2.u_macro
     +51.6 ps  func  SS  u_acs_array.lead_max[1]         ->  u_acs_array.lane_branch0[2][4]
     +51.8 ps  func  SS  u_acs_array.lead_max[1]         ->  u_acs_array.lane_branch0[0][4]
     +52.2 ps  func  SS  u_correlator.row[0][24]         ->  u_correlator.part_re[0][0][10]
     +52.4 ps  func  SS  u_acs_array.lead_max[1]         ->  u_acs_array.lane_branch1[2][5]
  ECO hold
     +13.8 ps  func  FF  u_correlator.beat[11]           ->  u_correlator.part_im[1][0][0]
     +13.8 ps  shift FF  u_correlator.beat[11]           ->  u_correlator.part_im[1][0][0]
     +13.9 ps  func  FF  u_correlator.row[0][41]         ->  u_correlator.row[1][20]
     +13.9 ps  shift FF  u_correlator.row[0][41]         ->  u_correlator.row[1][20]
     +14.0 ps  func  FF  u_correlator.active[207]        ->  u_correlator.active[43]

The frozen level's 3.5 ps of hold is the path from the register reset pin
to ``u_reg_bridge.rst_q`` in shift mode, where ``scan_mode`` takes the pin
past its synchronizer. The ECO's hold repair padded it with the rest, and its
worst hold is now 13.8 ps inside the correlator. The capacitance rise cost
10.6 ps of setup at SS on the frozen level's worst path, now led by the
ingress descriptor into the third frame-buffer SRAM, whose timing rests on
the SRAM's single view and is an estimate.

Not covered by this run: the release bars, which run ``release_1_0``
judged.
