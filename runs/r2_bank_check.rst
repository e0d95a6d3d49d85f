Bank enable check of the 2.0 scheduler
======================================

Run ``r2_bank_check``: ``make r2-bank-check THREADS=4`` on ``r2/rtl`` at
commit cacbf29, then the same target with ``R2_BANK_RTL`` set to a copy of
that RTL whose stream bank gates open on every retire
(``tests/r2/make_faults.py bank_enable``, the widened enable of review item
Q2). The check binds ``tests/r2/bank_enable_check.sv`` into the scheduler
and compares, every cycle, each bank gate's enable with the OR of the
synchronous reset and its stream's writers as the specification's section
Power re-spin (release 2.0) states them.

Committed RTL (built in 39 s, ran in 12 s)::

    run              bench   cycles bank cycles open   stated  extra missing check
    flush_priority   pass    381126            68960    68960      0       0 pass
    workload         pass    197293            34720    34720      0       0 pass
    bank check: pass, 12 of 12 runs, the banks open on 271604 of 204185920 bank cycles, each on its stated enable alone

Widened enable::

    workload         pass    197293          1459356    34720 1424636       0 FAIL, 1424636 bank cycles open outside the stated enable, 0 shut inside it
    bank check: FAIL, 12 of 12 runs (le1m_offset, coded_s8, coded_s2_packet, mode_change, enable, table_commit, backpressure, core_reset, reg_reset, broken, flush_priority, workload); the bench passed 12 of 12

The locked bench passes the widened enable in every run, and the check
fails it in every run. The check covers the 160 stream banks alone; the 30
other gated groups and the macro gates are not held to their enables by it
(the macro gates are counted by ``make r2-macro-edges`` on a sign-off's
workload run). ``make r2-check-faults`` plants this fault as its twelfth.
