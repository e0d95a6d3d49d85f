LE 1M loads at the ports: the slow-loop case
============================================

Run ``r2_slow_loop``, on the 2.0 level's RTL (``r2/rtl``, unchanged since
9a91ccd), at commit d13624f.

The fault
---------

A copy of ``r2/rtl`` with one line of ``mlse_preamble.sv`` changed, in the
register of the estimator's accumulate flag::

    old: end else if (c5_now) begin
    new: end else if (!(c5_now)) begin

On that copy the locked bench passed all twelve runs of ``r2/design.json``
(built by ``scripts/r2_bench.py``, 6 at a time, 64 s)::

    le1m_offset 0 BENCH PASS
    ...
    workload 0 BENCH PASS

The LE 1M load check of the level (``scripts/le1m_load_check.py`` with
``tests/r2/bound/le1m_load_check.sv``, the command of ``make
r2-le1m-load-check``) failed on it in 2 of 12 runs::

    le1m_offset      FAIL    1.7 s  ... load check: stream 87 loads theta 3423 f 340 polarity 1, the model theta 3627 f 408 polarity 1 (entry 1)
    coded_s2_packet  FAIL    4.0 s  ... load check: stream 105 loads theta 3038 f -371 polarity 0, the model theta 2933 f -406 polarity 0 (entry 1)
    load check: 10 of 12 runs passed in 70 s

That check is part of ``make r2-checks`` but not of CI. The bench's LE 1M
packets run on the control word at reset (``kp_shift`` 0), and they decode
to the same bits from these loads.

The case
--------

``scripts/r2_slow_loop_case.py`` (``tests/r2/slow_loop/README.rst``) runs 24
marked LE 1M packets on 12 streams with ``kp_shift`` 3 and ``ki_shift`` 8.
The model's part, from ``make r2-slow-loop-case``::

    le1m_offset: 1 phases, 23 writes, 1077 frames, 4308 beats, 253 output beats, about 8616 cycles at L = 8
    ...
    Packets whose decided bits change: f +24 13 of 24, f -24 21 of 24, theta +128 2 of 24, theta -128 1 of 24, early sum 23 of 24

Every packet decodes without error in the model. On the RTL::

    make r2-slow-loop-case R2_SLOW_LOOP_THREADS=4        (48 s)
      all streams  specified       pass   pass    le1m_offset: 4308 beats in, 253 beats out, 0 lost around resets, 0 frames dropped, 21749 cycles
    slow-loop case: PASS on r2/rtl

    make r2-slow-loop-mutant R2_SLOW_LOOP_THREADS=8
      all streams  specified       fail   fail    BENCH FAIL le1m_offset: 8 errors, 8 of 8 errors shown are mismatches; first: ERROR at 4455.566 ns (cycle 4563): mismatch, got stream 45 data aeb7 count 16 start 0 last 0 mode 0
      all streams  early sum       info   pass    le1m_offset: 4308 beats in, 253 beats out, ...
    slow-loop mutant: PASS, the case fails on r2/rtl with mac_on loaded off the symbol cycle (...), and 12 of 12 streams fail alone

Each stream alone failed with 6 to 8 mismatches, and passed against the
beats of the model's early-sum variant, as did the whole case. The variant
also gives the load of stream 87 above (theta 3423, f 340).

CI
--

The case is a step of ``make ci`` (``r2-slow-loop``). ``.ci/run`` from a
fresh clone of d13624f with an empty HOME passed 18 of 18 steps in 1,583 s::

    === r2-function: pass in 309 s
    === r2-slow-loop: pass in 46 s
    ...
    18 passed, 0 failed

CI aims at 20 minutes and took 26 here; the new step adds 46 s.

Not run: the case at other seeds or clk_core periods, the whole sign-off
(the RTL, layout and locked bench of the level did not change), and a fault
that moves only ``theta``, which the model says the case would probably
miss (``tests/r2/slow_loop/README.rst``, Weaknesses).
