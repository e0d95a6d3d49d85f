Release 1.2
===========

Run ``release_1_2``: ``signoff run signoff/oahu_mlse_coded.toml --release
-j 8`` at commit bb3a9ad, in the project's own folder, on the databases of
``signoff_clean_1_2`` (coded_5_final DEF c334003c..., GDS 1baf0455...,
with its start le1m_5_final and the updated kit of the same run), in
1,777 s::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  frozen       4 of 4 items passed, 222 s
  PASS  slack        36 of 36 items passed, 550 s
  PASS  equiv        6 of 6 items passed, 665 s
  PASS  ir           2 of 2 items passed, 1166 s
  PASS  mutants      2 of 2 items passed, 1564 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS oahu_mlse_coded: 30 passed; not applicable: antenna, rebuilt, levels, faults

The report says ``release: true``. The lock was compared, the frozen check
held ports, pins, pin order and outline against le1m_5_final, and the
record check compared the figures with those that ``signoff_clean_1_2``
recorded (commit bb3a9ad adds them; the commits since ffe9e31 change the
CI target, comments of the edit recipe, whose rebuilt netlist is the same,
and documents). The equivalence check took 665 s of its 4,800 s.

Release 1.2 is the commit that adds this record. Its hand-off views come
from ``make handoff``. Releases 1.1 (``make handoff-1.1``) and 1.0
(``make handoff-1.0``) stay buildable, and ``signoff_clean_1_2`` signed
their levels off again with the same databases.

The sign-off command's mutant check lists its survivors on this level: the
four of release 1.0 and survivor 29, a bit of the reduced sample's
saturation test that cannot change the test's result for any input
(``doc/verification.rst``, section Release 1.2).

Run again
---------

Run ``release_1_2b``: the same command at commit ab11a8b, with ``--out``
outside the project (the folder that ``make r2-check-faults`` reads as
``R2_BASE_RUN``), on databases rebuilt from committed files by ``make
frozen eco handoff-1.0 le1m handoff-1.1 coded handoff-1.2 THREADS=4`` on a
new machine (coded_5_final DEF c334003c..., the same as above), with
sign-off 1.6d and ``-j 6``, in 1,965 s::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  frozen       4 of 4 items passed, 160 s
  PASS  slack        36 of 36 items passed, 667 s
  PASS  equiv        6 of 6 items passed, 825 s
  PASS  mutants      2 of 2 items passed, 1965 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS oahu_mlse_coded: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures line gives 197 Msym/s, 58,690 cells at synthesis, 70.168 mW,
setup +13.8 ps and hold +13.8 ps, as recorded.

