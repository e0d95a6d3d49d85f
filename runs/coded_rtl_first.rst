Release 1.2 RTL, first version
==============================

Run ``coded_rtl_first``: the first RTL patch of the coded preamble estimator
(``eco/coded/rtl.patch``, module ``mlse_coded_preamble``), applied after the
1.1 patches by ``make coded-src``, with the 1.2 model of commit e0ed837.

The estimator follows the correlator's pattern groups in c2 to c17 and has
its own two 8 x 8 multipliers (real part in one cycle, imaginary part in
the next), one normalizer shared by the phasor and the three products, and
its own 16-bit CORDIC, which takes ``S4 << 4`` in c2 to c10 and ``U << 1``
in c10 to c18. The write-back values are registered at the end of c22, and
the earliest write-back is c23, so no burst grows (16 or 20 lane cycles at
L = 4). A load goes through the 1.1 load path with a 16-bit seed vector. In
state 0 a burst writes a best state that no code state uses, so traceback
jobs for the stream send nothing but the empty beat of an end-of-block
flush, and decision merges are suppressed. The 1.1 estimator's multipliers
and CORDICs are not shared: its multiply-accumulate path is 14 ps short
already at synthesis, and its CORDICs are free only in c14 to c22 of a
coded burst, too late for the load.

Synthesis of the estimator alone, with the settings of the 1.1 estimator:

=================================  =====  =========  ===================
version                            cells  registers  worst slack, ps
=================================  =====  =========  ===================
first                              3,475  427        -68.1
after six rounds of cuts           3,214  388        -17.7
1.1 estimator, for comparison      2,421  301        -17.6
=================================  =====  =========  ===================

The budget stated before the RTL is 2,300 cells, so the estimator is 914
cells over it. Of the 3,214, the normalizer, the z store, the reduction
and the phasor take 711, the multipliers with their operand selects 537,
the running sums 495, the CORDIC 493 and the frame test and check 466. The
edits to existing units (context store, scheduler, traceback, top) came to
about 60 cells, counted unit by unit and partly by hand.

Checks: Verilator lint (``-Wall``, ``-GL=4``) is clean. The sign-off
command's design and bench checks on the level (``signoff run
signoff/oahu_mlse_coded.toml --only design,bench``) passed: the 12 runs of
``eco/coded/cases``, bit-exact against the 1.2 model, throughput 197 Msym/s.
On the 1.1 cases nine runs pass and the three whose beats 1.2 changes on
purpose (``coded_s2_packet``, ``core_reset``, ``mode_change``) differ as
expected. The coded loads' ``f`` and ``theta`` equalled the model's in every
case that loads, and a copy with the fine sum's leak changed failed the
bench. No RTL check reads ``coded_loads.hex`` yet.

Not done in this version: the budget; zero slack at synthesis; the whole
patched design's synthesis and its equivalence; the design review's
corrections to the algorithm, which the model took first; the layout.

Second version
--------------

Run ``coded_rtl_second``: the patch after the design review's corrections,
with the model of commit f1389fb. The estimator now seeds GFSK states 2, 3,
8 and 9 at a load, keeps the miss flag in context bit 215 (one frame that
fits neither kind keeps the run, a second clears it), and requires
``M >= 64``. A change between S = 8 and S = 2 in state 0 needed no edit: the
scheduler's flush there sends no beat, and the field that a code restart
would mask is already written as zero. Two rewrites that change no logic
took an adder out of the normalizer (the 5-bit result is the 7-bit one
shifted down by two) and folded the CORDIC's last step into the final
``theta`` sum. The edits to existing units did not change.

==============================  =====  =========  ================
version                         cells  registers  worst slack, ps
==============================  =====  =========  ================
first, after its cuts           3,214  388        -17.7
second                          3,172  390        -9.0
==============================  =====  =========  ================

Synthesis moves by about 50 cells and 20 ps with rewrites that keep the
logic, so part of the gain is that spread. The worst path is now the frame
test's lean accumulator. The estimator stays about 870 cells over its
budget.

Checks: lint clean. The level's design and bench checks passed the 12 runs
of ``eco/coded/cases``, phase 3 of ``coded_s2_packet`` among them, at 197
Msym/s. ``make coded-load-check`` passed 12 of 12 runs, every coded and
LE 1M load equal to the model's in ``theta``, ``f`` and seed vector, where
the first version had failed ``coded_s8`` and ``coded_s2_packet`` (seed
vector 000f for 030c, and stream 109's missed frame). ``make
coded-load-fault`` caught its planted fault (``theta`` one unit low for an
odd ``f``) in ``coded_s2_packet``. No case reaches a full run with ``M``
between 1 and 63, so the minimum ``M`` is checked by reading the RTL only,
and the seed vector shows in the load check but not in the decoded beats.

The sign-off command's coverage and mutant checks on the level (``signoff
run signoff/oahu_mlse_coded.toml --only coverage,mutants -j 4``, 705 s, at
commit 2597174) passed: lines 99.72% and branches 99.64%, mutants 27 of 30
and control mutants 17 of 20 caught. The survivors are those of the 1.1
level (the 1.1 estimator's angle-table and ``mac_on`` mutants, and the 1.0
survivors in the survivor store, scheduler and soft demapper); none of the
draw's survivors lies in ``mlse_coded_preamble``.

``make coded-synth`` synthesizes the whole patched RTL to 60,023 cells
(12,536 registers), the level's files.synth, and ``make coded-equiv``
proved that synthesis equal to the patched RTL with ``scan_en`` at 0, in
about a minute. With one gate of the synthesis changed, the same proof
failed (``make coded-equiv-fault``).

Not done: the budget, zero slack at synthesis, and the layout.
