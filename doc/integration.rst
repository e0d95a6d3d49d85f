Oahu-MLSE integration
=====================

Oahu-MLSE is the all-channel GFSK sequence estimator and coded-PHY Viterbi
receiver of the BLE gateway SoC, delivered as one flat ASAP7 hard block with
eight fakeram_256x128 SRAM macros, clocked at 1.024 GHz (clk_core) and
200 MHz (clk_reg). It is placed as an east-west strip between the radio
subsystem to the north and the application cluster to the south, with every
signal pin on its two short edges.

Runs behind the figures
-----------------------

Release 1.2's hand-off views are those of the coded-mode ECO database,
coded_5_final (section Release 1.2), release 1.1's those of the LE 1M ECO
database, le1m_5_final (section Release 1.1), and release 1.0's those of
the kit-update ECO database, eco_final. One ``make signoff`` from a clean
checkout (run signoff_clean_1_1) rebuilt the frozen, kit-update and LE 1M
databases and signed all three off with SIGNOFF PASS. It gave the same
eco_final as the first ECO build (run eco_first) and the same le1m_5_final
as the first LE 1M build (run le1m_first), by hash, so the figures of those
runs hold for the views. The clean run of all four levels (run
signoff_clean_1_2) gave the same three databases and a coded_5_final equal
by hash to that of the first coded-mode build (run coded_eco). Every figure
below names its run.

=======================  ===================================================  ================================
run                      what ran                                             commit or inputs
=======================  ===================================================  ================================
signoff_final            whole sign-off of the first database,                commit f8d1eff
                         SIGNOFF PASS
frozen_reference         ``make frozen``, the first database rebuilt into a   commit 6685ed9, final DEF sha256
                         folder of its own, with the same DEF and netlist     5cadb3ca...
                         as signoff_final
eco_first                ``make eco`` on a copy of frozen_reference under     commit eb8b4f3, eco_final DEF
                         the updated kit, which gave the database eco_final   sha256 4c798c6d...
eco_first, timing group  the sign-off command (1.6d) with its timing group    eco_final DEF and the updated
                         alone, on eco_final                                  kit, by hash
eco_first, whole         the whole sign-off of eco_final, SIGNOFF FAIL on     eco_final DEF 4c798c6d..., GDS
                         the frozen and record checks alone                   1b8f6750..., frozen DEF
                                                                              5cadb3ca...
``make eco-measure``     eco_final against frozen_reference, run for these    commit eb8b4f3
                         notes
signoff_clean            ``make signoff`` from a clean checkout: both levels  commit 51bbbfb, the same
                         rebuilt, SIGNOFF PASS for each, own checks passed    eco_final DEF and GDS
le1m_first               ``make le1m`` on the working build: the LE 1M ECO    commits 8375587 and f2914fe,
                         on eco_final, which gave le1m_5_final                le1m_5_final DEF 8e5938d4...
signoff_clean_1_1        ``make signoff`` from a clean checkout: all three    commit 68bf89e, the same
                         levels rebuilt, SIGNOFF PASS for each, own checks    eco_final and le1m_5_final
                         passed                                               DEF and GDS
release_1_1              ``signoff run --release`` on the LE 1M level, on     commit 85e0182, databases of
                         the databases of signoff_clean_1_1, SIGNOFF PASS     signoff_clean_1_1
signoff_clean_1_1b       ``make signoff`` from a clean checkout on a new      commit 4a15c63, the same
                         machine: all three levels, SIGNOFF PASS for each,    figures, DEF and GDS hashes
                         every own check passed
release_1_1b             ``signoff run --release`` on the LE 1M level, on     commit 7dba16e, databases of
                         the databases of signoff_clean_1_1b, SIGNOFF PASS    signoff_clean_1_1b
coded_eco                ``make coded`` on the working build: the coded-mode  commit b0e27b5, coded_5_final
                         ECO on le1m_5_final, which gave coded_5_final        and le1m_5_final DEF 8e5938d4...
signoff_coded_first      whole sign-off of coded_5_final, every check passed  coded_5_final of coded_eco
                         but the record, which no clean run had written yet
signoff_clean_1_2        ``make signoff`` from a clean checkout: all four     commit ffe9e31, coded_5_final DEF
                         levels, SIGNOFF PASS for each, every own check       c334003c..., GDS 1baf0455...
                         passed
release_1_2              ``signoff run --release`` on the coded level, on     commit bb3a9ad, databases of
                         the databases of signoff_clean_1_2, SIGNOFF PASS     signoff_clean_1_2
=======================  ===================================================  ================================

Release 2.0
-----------

Release 2.0 is a re-spin of the block from RTL with release 1.2's function,
ports, pins, pin order and outline, so it takes release 1.2's place in the
same top. Its hand-off views (``make handoff``, into ``build/r2/handoff``)
come from the re-spin's own database (``build/r2/layout/6_final``), built
under the updated kit from the start. The sign-off command's frozen check
holds ports, pins, pin order and outline against coded_5_final. The
channelizer keeps every rule of release 1.2 (*Oahu-MLSE interface*,
sections LE 1M start mark and Coded start mark).

What changes for the top:

* Clock latency. The tree is new and longer, because 308 clock gates now
  stand in it (the SRAM gates and the flop banks). The top must balance
  against these arrivals, measured by the sign-off command in the
  functional mode (run ``signoff_r2_mend``, the layout of the mended RTL):

  ========  ======  =================  =================
  clock     corner  release 2.0 (ps)   release 1.2 (ps)
  ========  ======  =================  =================
  clk_core  SS      318.9              280.1
  clk_core  TT      239.0              209.4
  clk_core  FF      194.7              170.2
  clk_reg   SS      137.3              137.6
  clk_reg   TT      100.7              100.8
  clk_reg   FF      79.5               79.9
  ========  ======  =================  =================

  The clk_core skew is 35.8 ps and the port skew 14.6 ps, and the worst
  clock slew is 37.6 ps at TT against the limit of 60 ps.

* Timing margin. Setup slack at SS is +59.6 ps and hold slack at FF
  +12.3 ps (run ``signoff_r2_mend``), where release 1.2 had +13.8 ps of
  each.

* Scan. The 16 chains keep their ports. Chain 0 holds the 80 clk_reg flops,
  and the 15 clk_core chains hold 977 or 978 flops each, so a pattern
  shifts in 978 cycles (824 in release 1.2). The scan flops are SDFHx2,
  SDFHx3 and SDFHx4 (14,355, 128 and 257), and the 14 synchronizer and
  reset-synchronizer stages stay DFFHQNx1 off the chains.

* Behaviour at the ports. The mended RTL changes three outcomes that the
  top may see (*Oahu-MLSE interface*): a register access that meets a core
  reset is performed exactly once, and its ``reg_ack`` rises either within
  three clk_reg cycles of the assertion or after the units leave reset; a
  frame of a stream that was disabled is dropped only where its burst
  would start; and an end-of-block flush leaves within 1,024 cycles of the
  cycle in which the marked frame's fourth beat is accepted, as long as at
  most two end-of-block frames of other streams, or their flushes, wait at
  some time between that cycle and the start of its own flush, since frames
  that wait for their own stream's traceback no longer hold the others.

* Spare cells. 64 groups of spare cells are spread over the block, eight in
  each of eight regions along the strip, for fixes in metal alone. A group
  holds two INVx2, two BUFx2, a NAND2x1, a NOR2x1, an AOI22x1, an OAI22x1,
  a scan flop on a chain and a clock gate, with its own tie cell. Their
  inputs are tied, their outputs open, and the flop and gate take clk_core
  from an ungated leaf. A metal-only ECO reconnects a group's inputs and
  output to the logic it mends. The flop is already clocked and on a chain,
  so using it as a functional register needs no new clock wire but changes
  that chain's contents, which the pattern set must follow.

Release 1.2
-----------

Release 1.2's hand-off views (``make handoff-1.2``, into ``build/coded/handoff``)
come from the coded-mode ECO database, coded_5_final, which adds coded-mode
frequency acquisition from the coded preamble to release 1.1. Ports, pins,
pin order and outline are those of 1.1 and 1.0, which the sign-off
command's frozen check holds against le1m_5_final, so the sections below
hold for all three releases except where they give figures of eco_final.
Release 1.1's views stay buildable with ``make handoff-1.1`` and release
1.0's with ``make handoff-1.0``.

The ports are those of 1.1. The estimator measures each coded packet's
carrier from its own preamble and loads it at the packet's start mark, so
the channelizer must keep two more rules (*Oahu-MLSE interface*, section
Coded start mark): the eight frames before mark 1 carry the preamble's last
eight frames, tagged S = 8 and aligned to the frame grid as the packet's
later frames are, and a packet that received mark 1 ends each FEC block
that it starts with an end-of-block mark. In the model every
coded packet of the lock-range ladder decodes at amplitudes 64, 24 and 16,
from -150 to +150 kHz, after every lead-in (run ``lock_range_weak_1_2``).

Figures of coded_5_final from run ``signoff_coded_first``:

=================================  =====================  =====================
figure                             coded_5_final          le1m_5_final (1.1)
=================================  =====================  =====================
setup slack, func SS               +13.8 ps               +14.9 ps
hold slack, FF (both modes)        +13.8 ps               +13.8 ps
clk_core skew, port skew (SS)      32.4 ps, 13.1 ps       29.4 ps, 11.9 ps
static IR drop (worst rail)        1.66% (11.6 mV)        1.62% (11.3 mV)
power in the workload              70.2 mW                69.1 mW
placed cells (fill aside)          73,777                 71,019
1.1 cells kept in place            99.71% and 95.98%      (reference)
scan chains                        16, 80 to 824 flops    16, 80 to 805 flops
=================================  =====================  =====================

The 1.2 flops went to 15 of the clk_core chains, so the shift takes 824
cycles a pattern. The scan shift simulation passes through all 16 chains of
the 1.2 netlist with its chain table (``build/coded/layout/scan_chains.txt``).

The clock figures in section Clocks below are those of eco_final. Release
1.2 added clock leaves and flops, and the top must balance against its own
figures. The sign-off command read these on coded_5_final in the
functional mode (run ``release_1_2``, whose database equals that of
``signoff_clean_1_2``):

========  ======  =================
clock     corner  mean arrival (ps)
========  ======  =================
clk_core  SS      280.1
clk_core  TT      209.4
clk_core  FF      170.2
clk_reg   SS      137.6
clk_reg   TT      100.8
clk_reg   FF      79.9
========  ======  =================

The clk_core skew is 32.4 ps and the port skew 13.1 ps (limit 48.8 ps), and
the worst clock slew is 54.3 ps at TT against the limit of 60 ps, 5.7 ps
of margin. The flow's clock report on the same database
(``make coded-clock-report``, on the flow's own extraction) gives:

========  ======  =========  =====  ===========  ========================
clock     corner  insertion  skew   port offset  SRAM offset from mean
========  ======  =========  =====  ===========  ========================
clk_core  SS      278.5      33.5   13.3         16.6
clk_core  FF      168.5      20.5   5.4          20.3
clk_reg   SS      138.5      4.8    2.5
clk_reg   FF      80.3       3.1    1.7
========  ======  =========  =====  ===========  ========================

Figures are in ps. The flow's report puts the worst slew at a register clock
pin at 81.6 ps at SS, where the sign-off limit of 60 ps applies at TT.

Release 1.1
-----------

Release 1.1's hand-off views (``make handoff-1.1``, into ``build/le1m/handoff``)
come from the LE 1M ECO database, le1m_5_final, which adds LE 1M frequency
acquisition from the packet's preamble to release 1.0. Ports, pins, pin
order and outline are those of 1.0, which the sign-off command's frozen
check holds against the 1.0 ECO database. Release 1.0's views stay
buildable with ``make handoff-1.0``.

The channelizer must mark each LE 1M packet with ``in_mark = 1`` on the
frame that holds preamble symbols 0 to 3, the next frame of the stream
holding symbols 4 to 7, and mark no other frame of the packet
(*Oahu-MLSE interface*, section LE 1M start mark). An unmarked LE 1M packet
is decoded as in 1.0, and acquires only within about 15 kHz of where the
stream's loop stands. In the model, a marked LE 1M packet decodes in every
run from -240 to +240 kHz after any lead-in, and with 50 kHz of drift from
starts of -150 to +150 kHz (runs ``lock_range_1_1`` and ``drift_1_1``).

Figures of le1m_5_final from run ``signoff_clean_1_1`` (the clean whole
sign-off of all three levels, commit 68bf89e):

=================================  =====================  =====================
figure                             le1m_5_final           eco_final (1.0)
=================================  =====================  =====================
setup slack, func SS               +14.9 ps               +46.2 ps
hold slack, FF (both modes)        +13.8 ps               +13.8 ps
clk_core skew, port skew (SS)      29.4 ps, 11.9 ps       as in section Clocks
static IR drop (worst rail)        1.62% (11.3 mV)        1.59% (11.1 mV)
power in the workload              69.1 mW                67.7 mW
placed cells (fill aside)          71,019                 67,745
1.0 ECO cells kept in place        99.95% and 95.35%      (reference)
scan chains                        16, 80 to 805 flops    16, 80 to 784 flops
=================================  =====================  =====================

The chains keep their ports and their clocks; the 1.1 flops of the
estimator went to 14 of the clk_core chains, so the shift takes 805 cycles
a pattern where 1.0 took 784. The scan shift simulation passes through all
16 chains of the 1.1 netlist with the new chain table
(``build/le1m/layout/scan_chains.txt``).

Outline
-------

The die is 342.252 x 117.18 um, with its origin at the lower left corner
(DIEAREA (0 0) (342252 117180) in the DEF, and SIZE 342.252 BY 117.18 with
FOREIGN at 0 0 in the abstract). The core runs from (2.16, 2.16) to
(340.092, 115.02) um, which makes 337.932 x 112.86 um. It holds 418 rows of
the asap7sc7p5t site (0.054 x 0.27 um), each 6,258 sites long, and the
macros cut them into 1,694 row segments. The outline has been fixed since
the RTL freeze (commit 8c7224a), and eco_final has the same die and rows as
frozen_reference.

Pins
----

All 231 signal pins are on M4, 180 on the west edge and 51 on the east
edge. The north and south edges have none. Each pin is an M4 shape 0.024 um
wide that reaches 0.084 um into the block (0.240 um for scan_in and
scan_out). The coordinates below are pin centres in um, measured along the
edge from the south edge of the die, as the abstract of eco_final gives
them.

Inside a cluster the pins sit on a 0.192 um pitch, and the bits of a bus
are interleaved with other ports in the order that placement chose. The
tables therefore give each port's first and last pin along the edge, and
the abstract gives the place of every bit. ``scan_in[i]`` and
``scan_out[i]`` stand at the same height, 5.676 + 7.056 i um.

West edge, from ``scan_in[0]`` at 5.676 um to ``in_first`` at 115.116 um:

=================  ===  ====  ==========  =========
port               dir  pins  first (um)  last (um)
=================  ===  ====  ==========  =========
scan_in[15:0]      in   16    5.676       111.516
reg_wdata[31:0]    in   32    15.276      36.396
clk_core           in   1     17.388
scan_en            in   1     20.076
reg_write          in   1     20.460
reg_rdata[31:0]    out  32    22.764      34.860
reg_addr[11:0]     in   12    23.724      26.412
core_rst_n         in   1     27.756
scan_mode          in   1     28.140
reg_rst_n          in   1     28.524
reg_ack            out  1     28.716
in_ready           out  1     29.484
in_valid           in   1     29.676
in_stream[7:0]     in   8     30.252      32.172
in_mark[1:0]       in   2     30.828      33.708
clk_reg            in   1     31.596
in_mode[1:0]       in   2     31.980      32.940
reg_req            in   1     35.052
in_data[63:0]      in   64    102.828     114.924
in_first           in   1     115.116
=================  ===  ====  ==========  =========

East edge, from ``out_data[3]`` at 4.140 um to ``scan_out[15]`` at
111.516 um:

=================  ===  ====  ==========  =========
port               dir  pins  first (um)  last (um)
=================  ===  ====  ==========  =========
out_data[15:0]     out  16    4.140       8.940
scan_out[15:0]     out  16    5.676       111.516
out_stream[7:0]    out  8     7.020       12.204
out_start          out  1     7.404
out_count[4:0]     out  5     8.172       12.012
out_mode[1:0]      out  2     9.708       11.436
out_last           out  1     10.860
out_ready          in   1     14.700
out_valid          out  1     15.084
=================  ===  ====  ==========  =========

The ECO kept every pin. The frozen check of signoff_clean compares
eco_final with the frozen database and found no change of ports, pins, pin
order, outline or logic.

Routing layers
--------------

Signals are routed on M2 to M7, with M1 used only to reach cell pins, and
the clock trees on M4 to M7. The power grid has M1 and M2 rails, M5 and M6
straps, and a mesh of M7 (0.544 um straps at 10.8 um), M8 (2.0 um at
10.8 um) and M9 (2.0 um at 21.6 um). M8 and M9 carry the supply alone.

The abstract obstructs every metal layer from M1 to M9 over the whole
outline, with one rectangle per layer from (0, 0) to (342.252, 117.18), and
the Vt implant layers likewise. The top therefore routes nothing across the
block on M1 to M9 and takes its wires around the strip. Only the layers
above M9 (V9 and Pad) are left free, and that is where the bumps land on
the block's M9 supply straps.

Supply
------

VDD and VSS are pins on M9, each made of 16 straps 2.0 um wide that run
from y = 2.151 to 115.029 um. The straps of each net repeat every 21.6 um.
The VDD straps have their west edges at 8.16 + 21.6 k um and the VSS straps
at 5.16 + 21.6 k um, for k = 0 to 15.

The IR analysis takes the supply as ideal at the bumps. There are two rows
of 10 um bumps, at y = 31 and 85 um, one bump on each M9 strap, with VDD and
VSS taking turns along a row and between the rows. Each bump feeds its strap
at three points, at its row's height and 4 um to either side, which gives
the 48 feed points a net of the sign-off configuration's power sources:

=========  ================================  ================================
row        VDD bumps, strap centre x (um)    VSS bumps, strap centre x (um)
=========  ================================  ================================
y = 31 um  9.16 + 43.2 k (9.16 to 311.56)    27.76 + 43.2 k (27.76 to 330.16)
y = 85 um  30.76 + 43.2 k (30.76 to 333.16)  6.16 + 43.2 k (6.16 to 308.56)
=========  ================================  ================================

Here k runs from 0 to 7. The drop below holds only if the chip's bumps
stand at these places.

The static drop is given as a share of the 0.7 V supply, against a limit of
2% per rail. It follows from the power in the workload (at TT). The eight
SRAMs take 47.1 mW of the 67.7 mW of eco_first, and their power is only
what their single Liberty view and a set 3 mW a macro give, so the power
and the drop are both estimates.

=======================  ================  ================  =====================
run                      VDD               VSS               power in the workload
=======================  ================  ================  =====================
signoff_final            1.51%             1.26%             67.5 mW
eco_first, whole         1.59% (11.1 mV)   1.28% (8.95 mV)   67.7 mW
=======================  ================  ================  =====================

In eco_first the worst point of both rails is at the same clk_core tree
buffer, near (139.1, 50.5) um.

Clocks
------

Both clock ports are on the west edge, and each clock has one buffered tree
that starts at its port and has no inverter. The port budgets of the
hand-off constraints count from the tree's mean arrival at the registers,
because every input and output delay refers to the clock pin of the
register nearest that mean. The top should therefore take the insertion
delays below as the block's clock latency when it balances its own tree.

The flow's clock report (``scripts/clock_report.tcl``, on each run's own
extraction) measures at the register clock pins, midway between the early
and the late arrival. The port offset is the largest distance of a register
on a port path (309 of them) from the mean arrival, against a window of
48.8 ps for clk_core and 250 ps for clk_reg. Figures are in ps.

========  ======  ================  =========  =====  ===========
clock     corner  run               insertion  skew   port offset
========  ======  ================  =========  =====  ===========
clk_core  SS      eco_final         275.5      20.0   10.8
clk_core  SS      frozen_reference  270.1      19.4   10.7
clk_core  FF      eco_final         166.9      15.6   5.0
clk_core  FF      frozen_reference  163.8      15.2   4.6
clk_reg   SS      eco_final         138.5      4.7    2.4
clk_reg   SS      frozen_reference  136.8      5.1    2.6
clk_reg   FF      eco_final         80.3       3.2    1.7
clk_reg   FF      frozen_reference  79.4       3.4    1.8
========  ======  ================  =========  =====  ===========

The sign-off command measures the same way in eco_first's timing group,
and its whole sign-off reads the same. It gives a clock latency of 277.5 ps
(clk_core at SS), a clock skew of 19.8 ps and a port skew of 10.9 ps, and
the worst clock slew is 43.8 ps at TT against 60 ps. By corner, in the
functional mode:

========  ======  =================  ==============  =====
clock     corner  mean arrival (ps)  port skew (ps)  limit
========  ======  =================  ==============  =====
clk_core  SS      277.5              10.9            48.8
clk_core  TT      207.5              6.4             48.8
clk_core  FF      168.7              4.7             48.8
clk_reg   SS      137.7              1.6             250
clk_reg   TT      100.9              1.6             250
clk_reg   FF      80.0               1.5             250
========  ======  =================  ==============  =====

Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low and may be asserted and
released at any time at the pins. Each passes the three-flop synchronizer
of its own domain, so the block sees both edges of the reset on that
domain's clock, and every output of the block changes only on its own clock
edge. A reset must be held for at least four cycles of its clock, with the
clock running, to take effect. Each domain can be reset alone, and the
interface document (*Oahu-MLSE interface*, section Resets) gives what each
reset does to the ports. In the functional constraints the path from each
reset pin is bounded to one period of its clock, and hold does not apply.

Scan
----

In scan test ``scan_mode`` is 1, ``scan_en`` selects shift, and both clocks
run at 100 MHz. ``scan_mode`` takes the reset synchronizers out of the
path, so that the reset pins drive the units directly, and holds the gates
on the handshake outputs open. ``scan_en`` also opens the 45 clock gates
through their test enable. In functional use both must be 0, and
``scan_out`` is then a don't-care. The shift constraints give the tester
3 ns of each 10 ns cycle at every port, the reset pins included.

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``, and no chain mixes
clocks. The chains were stitched on frozen_reference's layout, and the
ECO swapped each SDFHx1 for an SDFHx2 where it stood, so the chains and
their order are unchanged:

========  ===========  ===========  ========  =====  ============
chain     scan_in      scan_out     clock     flops  scan_out is
========  ===========  ===========  ========  =====  ============
0         [0]          [0]          clk_reg   80     true
1 to 7    [1] to [7]   [1] to [7]   clk_core  783    inverted
8         [8]          [8]          clk_core  784    true
9 to 15   [9] to [15]  [9] to [15]  clk_core  783    inverted
========  ===========  ===========  ========  =====  ============

The 11,826 scan flops are SDFH cells, which have a QN output only, and each
flop's QN drives the next one's SI. Every flop therefore inverts, and a
chain gives back its input inverted when it holds an odd number of flops.
The pattern generator has to take this into account. The scan shift check
of run signoff_final shifted patterns through all 16 chains under this rule.

Views
-----

The views of each release have the same files and are made the same way:
release 1.2's (``make handoff``) in ``build/coded/handoff`` from
coded_5_final, release 1.1's (``make handoff-1.1``) in
``build/le1m/handoff`` from le1m_5_final, and release 1.0's (``make
handoff-1.0``) in ``build/eco/handoff`` from eco_final, each under the
updated kit. The table names release 1.0's database.

====================  ===================  ===========  =====================================================
file                  view                 corner       made from
====================  ===================  ===========  =====================================================
oahu_mlse.gds         layout               none         eco_final's DEF with the kit's cell layouts, the
                                                        SRAM cell left empty
oahu_mlse.lef         abstract             none         eco_final: pins, supply straps, obstructions
oahu_mlse.v           netlist              none         eco_final, without tap and fill cells
oahu_mlse_SS.spef     parasitics           SS, max RC   eco_final extracted with the updated rules
oahu_mlse_FF.spef     parasitics           FF, min RC   the same extraction, since the kit has one rule set
oahu_mlse_func.sdc    constraints          all          functional constraints as read on eco_final, with
                                                        propagated clocks
oahu_mlse_shift.sdc   constraints          all          scan shift constraints, likewise
oahu_mlse_SS.lib      timing model         SS, 0.63 V,  eco_final with the SS parasitics and the functional
                                           100 C        constraints without set_driving_cell
oahu_mlse_FF.lib      timing model         FF, 0.77 V,  the same with the FF parasitics
                                           0 C
====================  ===================  ===========  =====================================================

Each timing model was written in a session that held its own corner alone,
because with both corners loaded the fast model would take the slow
corner's clock-to-output times. ``set_driving_cell`` is left out so that
its slow buffer is not counted into every arc. The model leaves out the
path exceptions that use ``-through`` or ``-to``, so it may be tighter than
the block.

Some views rest on estimates:

* The SRAM has a single typical timing view for every corner, so the
  constraints derate it by 10% instead of the 5% of the standard cells.
  Every path through an SRAM, in the timing models and in the slack
  figures, is an estimate.
* The kit has no layout of the SRAM. Its cell in the GDS is empty, and the
  sign-off command took it as a black box with its LEF pins for DRC and
  LVS. The chip's own DRC and LVS must treat it the same way until a layout
  exists.
* Power comes from the workload's activity, with the SRAMs' share only
  what their single view and a set 3 mW a macro give, and the IR drop
  follows from that power.

Kit update
----------

The views are of eco_final under the updated kit, which
``scripts/kit_update.py`` writes from the installed platform into
``build/eco/kit``. The update bans 213 cells (every fractional drive, and
SDFHx1 and SDFLx1, in all three Vts) and raises the wire capacitance by 10%
on M1 to M3 and by 6% on M4 to M7. The specification describes the ECO in
its sections Kit update and Kit-update ECO.

The frozen reference stays buildable with ``make frozen``, which rebuilds
the first database and compares the hashes of its final DEF, netlist and
GDS with the recorded ones. The run of ``make eco-measure`` for these notes
went through that comparison with nothing rebuilt, and found the hashes
equal.

The two measures of the ECO, from ``make eco-measure`` at commit eb8b4f3:

==============================  =======================  ========
measure                         eco_final                bar
==============================  =======================  ========
banned cells, DEF and netlist   0 and 0                  0
frozen logic instances kept     66,025 of 66,025 (100%)  95%
ECO logic instances kept        66,025 of 67,745         95%
                                (97.46%)
of the kept, resized            11,472
moved, removed, added           0, 0, 1,720
macros at their frozen place    8 of 8                   8 of 8
==============================  =======================  ========

A kept instance is a frozen logic instance still at its frozen origin and
orientation, resized or not. Taps and fill are not counted.

The timing of eco_final in eco_first's timing group, with slacks in ps (the
whole sign-off reads the same):

=====  ======  ===========  ==========
mode   corner  setup slack  hold slack
=====  ======  ===========  ==========
func   SS      +46.2        +29.2
func   TT      +203.4       +20.8
func   FF      +259.6       +13.8
shift  SS      +6,382.6     +29.2
shift  TT      +6,569.5     +20.8
shift  FF      +6,676.9     +13.8
=====  ======  ===========  ==========

The worst setup path (func, SS) ends at an address pin of an SRAM, so the
+46.2 ps is an estimate. signoff_final read +56.8 ps of setup and +3.5 ps
of hold on the first database under the installed kit.

The first whole sign-off of eco_final (run eco_first) failed on two checks
alone. The frozen check read the start layout with the updated kit's
Liberty, in which the frozen layout's 11,452 SDFHx1 flops have no view, and
the record check needs a run that records its figures. The configuration
now gives the frozen check a library of the SDFHx1 cells alone, which
changes nothing in eco_final or its views. With it, the whole sign-off of
run signoff_clean passed every check of both levels (SIGNOFF PASS), the
frozen check with all five items.
