Release 1.1
===========

``signoff run signoff/oahu_mlse_le1m.toml --release -j 8`` ran at commit
85e0182, in the project's own folder so that the lock is compared, on the
databases that the clean whole sign-off (run ``signoff_clean_1_1``, commit
68bf89e) had built: ``-D build=`` its LE 1M folder and ``-D eco=`` its
kit-update ECO folder. The RTL patches, cases, constraints, flow and
configuration are the same at both commits; the commits between them add
the LE 1M level's SLVT, floorplan and clock checks to its own-check target,
CI steps and documents. The run took 1,741 s with -j 8.

Report lines::

  PASS  lock         1 of 1 items passed
  PASS  frozen       4 of 4 items passed
  PASS  record       16 of 16 items passed
  SIGNOFF PASS oahu_mlse_le1m: 30 passed; not applicable: antenna, rebuilt, levels, faults

The report says ``release: true``. The figures equal those of
``signoff_clean_1_1``: setup +14.9 ps at SS, hold +13.8 ps at FF, IR drop
1.62%, power 69.1 mW, 71,019 placed cells, throughput 197 Msym/s. The frozen
check held ports, pins, pin order and outline against the 1.0 ECO database.
The checks that are not applicable have nothing to judge here: the kit has
no antenna rules, no view is listed for a rebuild, no macro is a hardened
block, and no project fault is listed.

Its hand-off views are those of ``make handoff`` on the LE 1M database,
whose final DEF and GDS hash to 8e5938d4... and 988657ad... in both LE 1M
builds. Release 1.0 (commit ab1085f) stays buildable; its two levels passed
again in ``signoff_clean_1_1``, and ``--release`` was not rerun on them.

Second run
----------

A clean checkout at commit 85e0182 failed CI's LE 1M bench step, because
the step read the updated kit before any step had written it (fixed in
d85c1a4, a CI change only). Since the release commit should pass CI, the
release run was repeated after that fix and the clean rebuild on a new
machine. Run ``release_1_1b``: the same command at commit 7dba16e, in the
project's own folder, on the databases of ``signoff_clean_1_1b`` (commit
4a15c63), in 2,098 s with -j 8::

  PASS  lock         1 of 1 items passed
  PASS  frozen       4 of 4 items passed, 265 s
  PASS  record       16 of 16 items passed
  SIGNOFF PASS oahu_mlse_le1m: 30 passed; not applicable: antenna, rebuilt, levels, faults

The report says ``release: true``, and its figures are those above. The
RTL patches, cases, constraints, flow and configuration are the same at
4a15c63 and 7dba16e. The commits between them add the survivor-read check,
the context write-back comparison, the CI fix and documents.

Release 1.1 was the commit that added this second run (3e58d23).

Third run, after the patience change
------------------------------------

A clean ``make signoff`` at ce6aba7 on another machine failed the LE 1M
level's equivalence check by time-out (run ``equiv_time_1_1``). Commit
8330b9c gave the level ``patience = 4``, a change of its configuration
only, and the clean run ``signoff_clean_1_1c`` at that commit rebuilt the
same databases and passed all three levels. Run ``release_1_1c``: the same
command at commit 207adaf, in the project's own folder, on the databases
of ``signoff_clean_1_1c``, in 2,190 s with -j 8::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  frozen       4 of 4 items passed, 314 s
  PASS  equiv        6 of 6 items passed, 837 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS oahu_mlse_le1m: 30 passed; not applicable: antenna, rebuilt, levels, faults

The report says ``release: true`` with the figures above, and the
equivalence check took 837 s of its 4,800 s. The LE 1M level's RTL patches,
cases, constraints, flow and configuration are the same at 8330b9c and
207adaf; the commits between them add release 1.2's model, cases, RTL
patch and documents, which the 1.1 level does not read.

Release 1.1 is now the commit that adds this third run.

The sign-off command's mutant check still lists its survivors
(``doc/verification.rst``, section Mutants of release 1.1): the estimator's
angle-table mutant, which ``make le1m-load-check`` catches, ``mac_on`` held
at 1, and the three of 1.0. ``mac_on`` held at 1 and the 1.0 mutant that
holds ``merge_done`` at 1 are shown harmless in the twelve cases by ``make
le1m-mutant-check`` and ``make merge-mutant-check``, not proved.
