Port cases of the 2.0 level
===========================

Run ``r2_port_cases``: the five port-level cases of ``tests/r2/ports`` at
commit 210b48c, first on ``r2/rtl`` of commit df419f5, which holds the four
faults the cases were written for, then on the work tree's ``r2/rtl`` while
its repair was still uncommitted. Both ran with 4 threads::

    make -f flow/r2_ports.mk r2-port-cases-before
    make -f flow/r2_ports.mk r2-port-cases

The first target passed (every case ran and failed with its own verdict) in
79 s, of which 61 s were the build. The second passed all five cases in
45 s, since only the register bench had to be built again (27 s). The same
two targets at commit 9f35789, whose benches differ only in an unused
counter, gave the same figures in 92 s and 98 s with full builds.

The work tree's RTL differed from commit 210b48c, whose ``r2/rtl`` equals
df419f5's, as follows (the hash of ``git diff r2/rtl`` was 51e99455f81f,
and no RTL file changed during the run)::

    r2/rtl/mlse_correlator.sv |   4 +-
    r2/rtl/mlse_regs.sv       |  29 ++--
    r2/rtl/mlse_scheduler.sv  | 426 ++++++++++++++++++++++++++++++----------------
    r2/rtl/mlse_traceback.sv  |   2 +
    r2/rtl/oahu_mlse.sv       |   5 +-
    5 files changed, 305 insertions(+), 161 deletions(-)

Results
-------

==========================  ==========================================  ==========================================
case                        RTL of df419f5                              work tree
==========================  ==========================================  ==========================================
``table_reset``             FAIL: all 5 beats of stream 5 after the     PASS: the 5 beats equal the zero table's
                            core reset equal the nonzero table's
                            (85e1 7758 1259 fc19 d21a), the zero table
                            gives 0000 five times
``enable_toggle``           FAIL: dropped-frame count 0 before the      PASS: count 0 and 0, stream 77 sends fd3c
                            toggle and 2 after, stream 77 sends one     (start 1) in the drain and then 2b92
                            beat instead of two                         (start 1), as the fresh stream 142 does
``reg_reset_race``          FAIL: the read at D = 0 is performed 10     PASS: 603 points, no failure
                            times (up to 11 elsewhere); over 603
                            points (d) fails 458 times and (e) 218
                            times
``flush_in_step``           FAIL: 2,261 cycles (stream 117, period 36,  PASS: worst 251 cycles (stream 74,
                            draw 0), also 1,392 for stream 2            period 51), ``in_ready`` never low
``flush_in_step_shuffled``  FAIL: 6,754, 4,836 and 1,755 cycles in      PASS: worst 324 cycles (stream 75,
                            period 36 of draws 0, 1 and 2               period 51), ``in_ready`` never low
==========================  ==========================================  ==========================================

The failures on df419f5, as printed::

    table_reset              FAIL: after the core reset stream 5 decodes with a table other than zero: 5 beats, 5 of them differ from the zero table's 5, and all equal the nonzero table's
    enable_toggle            FAIL: the dropped-frame count went from 0 to 2 across the toggle (2 errors in all)
    reg_reset_race           FAIL: read D 0 ps: clk_core performed the access 10 times (676 errors; per check, read a/b/c/d/e 0/0/0/182/145, write 0/0/0/184/0)
    flush_in_step            FAIL: end-of-block flush of stream 117 (period 36, draw 0) took 2261 cycles (2 errors in all)
    flush_in_step_shuffled   FAIL: end-of-block flush of stream 61 (period 36, draw 0) took 6754 cycles (3 errors in all)

The register sweep by check on df419f5 (points, then failures of the plain
write ahead of each read and of checks a to e)::

    sweep      points  plain  (a)  (b)  (c)  (d)  (e)
    read          241      0    0    0    0  182  145
    write         241      0    0    0    0  184    0
    read_long     121      0    0    0    0   92   73

On df419f5 the core reset clears ``core_ack`` while the request is still
up, so the register file performs the access again in the reset cycles
until the request falls, and ``core_rdata`` is reloaded before ``reg_ack``
rises. Extra accesses were seen for D up to 9.65 ns, and a changed
``core_rdata`` up to 7.8 ns. 145 of the 241 reads (and 73 of the 121
long ones) returned 0 from the cleared table, which check (b) allows. On the
work tree every read returned 0xA5A5F00F.

We read the flush failures as head-of-line blocking in the in-order
descriptor FIFO: every late flush belongs to one of the six streams that
end in period 36, when the frames of the 152 streams in step wait for the
tracebacks requested in period 35, and an end-of-block frame accepted behind
them waits with them. In the enable case the count rises by 2 and stream
77's second beat is missing, so the disable write dropped the two frames
that were waiting for the stream's traceback, although their burst could
only start after the enable had been written back.

Weaknesses
----------

Check (c) of the register case never failed, on either RTL. With the
20 ns reset the window it watches (from four clk_reg cycles after the fall
to the release) is empty, so it only has effect in the third sweep, which
holds the reset for 60 ns.

The zero table decodes every LE 1M frame to zero bits, so ``table_reset``
tells the zero table from another table, not one nonzero table from
another.

Whether a flush case sees a late flush depends on its random draw (see the
section Port cases of the testbench README). Three draws failed on all 16
seeds tried on df419f5, but a single draw missed it in 9 of 48
fixed-order and 18 of 48 shuffled draws.

The work tree was checked in one state only, before its repair was
committed.
