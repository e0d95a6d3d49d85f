Release 1.0
===========

``signoff run --release`` ran on both levels at commit 7c99b85, in the
project's own folder so that the lock is compared, on the databases that
the clean whole sign-off (run ``signoff_clean``, commit 51bbbfb) had built:
the frozen level with ``-D build=`` its frozen folder, the ECO with the ECO
and frozen folders. The RTL, constraints, bench and configurations are the
same at both commits. Each run took about 30 minutes with -j 8, one after the
other.

Report lines::

  PASS  lock         2 of 2 items passed
  PASS  record       16 of 16 items passed
  SIGNOFF PASS oahu_mlse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  PASS  lock         1 of 1 items passed
  PASS  frozen       5 of 5 items passed
  PASS  record       16 of 16 items passed
  SIGNOFF PASS oahu_mlse_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both reports say ``release: true``. The figures equal those of
``signoff_clean``: frozen setup +56.8 ps and hold +3.5 ps, ECO setup
+46.2 ps, hold +13.8 ps and IR drop 1.59%. The checks that are not
applicable have nothing to judge here: the kit has no antenna rules, no
view is listed for a rebuild, no macro is a hardened block, no project
fault is listed, and the frozen level freezes nothing.

Release 1.0 is the commit that adds this record. Its hand-off views are
those of ``make handoff`` on the ECO database, whose final DEF and GDS
hash to 4c798c6d... and 1b8f6750... in both ECO builds.

The mutant check still lists its survivors (``tb/README.rst``): the
survivor merge handshake's inverted ready, which ``make merge-check``
shows harmless, and ``merge_done`` held at 1, which is argued.
