Release 2.0, mended at the ports: RTL, layout and sign-off
==========================================================

Runs ``r2_mend_layout`` (``make r2-gds THREADS=4`` at commit 9a91ccd, from
empty stage folders, 8 min 30 s) and ``signoff_r2_mend`` (``signoff run
signoff/oahu_mlse_r2.toml -j 8 -D build=build/r2 -D eco=build/eco -D
coded=build/coded --record`` on that database, 4,792 s). The level was laid
out anew from its RTL, so no ECO or metal-change script of 2.0 is left
behind.

.. image:: r2_mend.png

What was wrong
--------------

Four faults of the 2.0 RTL showed at the ports (``make r2-port-cases``, run
``r2_port_cases``). Releases 1.0 to 1.2 carry the first three in the same
RTL, and release 1.2 also the fourth.

* The active reference table had no reset, so a core reset left the old
  table in use. Its clock gate now also opens in reset, and it copies the
  shadow table, which the same reset clears.
* A frame of a stream that had been disabled was dropped as soon as it
  reached the head of the descriptor queue, also while its burst could not
  have started. A disable and enable that both landed before the burst
  could start lost the frame. The drop now falls where the burst would
  start: on the queue head or a set-aside frame whose stream is free, with
  the lanes free.
* The register file started an access in every cycle of a core reset, since
  the reset cleared the acknowledge while the request stayed up, and it
  reloaded the read data that clk_reg was about to capture. The served flag
  and the read data now keep their values through a core reset, the access
  needs the units out of reset, and the acknowledge is the served flag
  while the units are out of reset. Each access is performed once.
* A frame whose stream waited for its own periodic traceback held the whole
  descriptor queue, and the engine served periodic jobs round robin, so an
  end-of-block frame could wait behind 15 frames, each for a job that could
  come last. While the output has room for a traceback, a queue head whose
  stream must wait is now set aside with its stream (two frames a stream at
  most, one for each frame-buffer slot), so it holds back only its own
  stream. End-of-block frames set aside, and the periodic tracebacks that
  hold them back, are served first. While the output is full, heads stay in
  arrival order as before, so back-pressure still reaches ``in_ready``
  after 16 frames.

RTL checks at 9a91ccd
---------------------

====================================  ====================  ====================
check                                 RTL of df419f5        RTL of 9a91ccd
====================================  ====================  ====================
locked bench, twelve runs             12 of 12              12 of 12
``make r2-port-cases``                0 of 5                5 of 5
end-of-block flush, worst             2,261 and 6,754       251 and 324 cycles
                                      cycles                (limit 1,024)
accesses for one request at D = 0     10                    1
``make r2-bank-check``                12 of 12              12 of 12
====================================  ====================  ====================

The bank check's stated enables now also name the set-aside and the drop
of a frame (``tests/r2/bank_enable_check.sv``). ``make r2-port-cases-before``
passes, since all five cases fail on df419f5's RTL.

Layout
------

The first layouts of the mended RTL, with the scheduler's set-aside frames
alone, met timing at global route but left 68 gcell edges over capacity,
all in the south band and at the pin edge of CTX0, where every wire between
the west bays and the central bay passes under the macros. The new
set-aside logic had pulled scheduler banks west of CTX0 (582 bank flops
west of x = 120 um). Two signal groups crossed the band for no need of
their own: the ingress's 160-bit one-hot copy of the queue head, and the
320 bits of stream enables and their rises from the register file. The
scheduler now keeps its own one-hot copy, loaded from the stream numbers
and the queue count as the ingress loads its head, and the enables sit in
``mlse_stream_enables`` beside the scheduler, with a write port, a 32-bit
read word and a lookup for the ingress. M4 to M7 keep a tenth for the
detailed router, as the south band needed. Strips of half density beside
the macro pin edges (setup -21 ps at global route) and a zero reserve in
the macro halos (867 edges over) were tried on the way and are not in the
flow.

=========  ======  ======  ==========  =================  =====================
stage      cells   util.   setup, SS   hold, SS / FF      notes
=========  ======  ======  ==========  =================  =====================
synthesis  70,525                                         14,754 registers,
                                                          308 clock gates
place      75,869  60.3%   +59.2 ps    -1.5 / -6.4 ps     before the tree
cts        89,403  63.5%   +5.7 ps     +30.7 / +14.8 ps
grt        90,326  63.5%   +45.6 ps    +27.9 / +13.3 ps   no overflow
final      90,326  63.5%   +57.1 ps    +26.6 / +12.7 ps   no router DRC
=========  ======  ======  ==========  =================  =====================

Cell counts leave out taps and fill and the 704 spare cells and ties.
The flow's timing is its own extraction with 5% derates.

Sign-off
--------

::

    PASS  equiv        6 of 6 items passed, 418 s
    PASS  power        4 of 4 items passed, 1452 s
    PASS  slack        36 of 36 items passed, 1554 s
    PASS  ir           2 of 2 items passed, 2220 s
    PASS  drc          3 of 3 items passed, 2404 s
    PASS  mutants      2 of 2 items passed, 2725 s
    PASS  clocks       16 of 16 items passed, 4792 s
    figures: bench_throughput_msym_s=204 synth_cells=70517 ... power_mw=40.89 period_ns=0.97656 setup_slack_ns=0.0596 hold_slack_ns=0.012255 ...
    SIGNOFF PASS oahu_mlse_r2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

================================  ====================  ====================
figure                            before (cacbf29)      mended (9a91ccd)
================================  ====================  ====================
setup at SS                       +64.7 ps              +59.6 ps (goal +30)
hold at FF                        +10.1 ps              +12.3 ps
power in the workload at TT       40.42 mW              40.89 mW (limit 50)
cells at synthesis                58,399                70,517
placed cells                      73,608                91,030
static drop VDD, VSS              0.63%, 0.58%          0.93%, 0.83%
clock slew at TT                  36.2 ps               37.6 ps
SLVT share                        9.5%                  14.9%
mutants caught                    26 of 30, 17 of 20    28 of 30, 18 of 20
coverage, lines and branches      99.71%, 99.74%        99.72%, 99.75%
throughput                        197 Msym/s            204 Msym/s
================================  ====================  ====================

The equivalence check decided within the first 418 s of the run (time-out
1,200 s). The clock and constraint audits of this larger netlist took most
of the run's 80 minutes; the previous record took 26. The survivors are
11 (the ACS code-state compare, survivor 10 of the earlier draw), 22 (bit
21 of the set-aside pick's request held at 0, which changes only the order
among streams, and nothing that the bench judges), 95 (``job_flush`` held
at 1 in stream 78's bank, so a periodic job of stream 78 clears its
position, which the bench's stream 78 never reaches again; the later port
case ``stream_symmetry`` catches it, run ``r2_symmetry``) and 109, as
before.

After the record was committed (c02fd41), ``signoff run
signoff/oahu_mlse_r2.toml -j 8 -D build=build/r2 -D eco=build/eco -D
coded=build/coded --release --out build/signoff/oahu_mlse_r2_release`` on
the same database gave the release (run ``release_2_0_mend``, 3,808 s)::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS oahu_mlse_r2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Own checks on this database, each passed: macro gates, spares (64 groups),
spare clocks, chains (977 to 978 flops, chain 0 with 80), SLVT 14.9%,
access count (0.461 accesses a cycle), scan shift (16 chains, 14,740
flops), reset simulation, the register-by-register proof of the final
netlist against its synthesis, the power table (40.890 mW, SRAM clock pins
1.27 mW, flops 5.93 mW) and macro edges (88,320 against 88,320).

``make r2-check-faults`` on this database caught 12 of its 13 faults, the
port cases' fault (df419f5's RTL, 0 of 5 cases pass) among them. The
``release_1_2`` fault failed without its message, because it needs release
1.2's whole sign-off run, which was not made on this machine::

    release_1_2: failed without 'macro edges: FAIL, [0-9]* of [0-9]* macros have more edges', see build/r2/checks/faults/release_1_2.log
    12 of 13 faults caught

Not run here: the 1.x levels' sign-offs (their databases were rebuilt on
this machine and not signed off again), and the LE 1M load check on 2.0.
