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

Third version
-------------

Run ``coded_rtl_third``: the patch with the estimator rebuilt around the
release 1.1 estimator, with the model at commit b9274b3. Two rounds of cuts
inside the datapath of the second version had left it at 3,172 cells
against a budget of 2,300, and most of those cells sat in units that a
coded burst already has: a sampling register and a magnitude unit for the
frame test, and a CORDIC for the load.

A coded burst does no LE 1M estimation, so the sample register, the
magnitude unit and both CORDICs of the 1.1 estimator are free in it. The
first version found the CORDICs free only in c14 to c22 because they turn
in c14. The previous burst is done with them at its write-back (c8 of this
burst at the latest), and the next burst loads them again from its c5 (c21
of this burst), so in a coded burst we turn in c9 instead. The coded
estimator flips the slot that the 1.1 estimator samples where a coded
pattern sits in the other slot, and reads the reduced sample and the
magnitude. The 1.1 CORDICs turn ``S4 << 4`` (loaded as ``S4 << 7`` in c1)
and ``U << 1`` (loaded in c5), and the angles are read in c18. The own
sampling register, magnitude unit, CORDIC and arc table of the coded
estimator are gone.

The rest of the estimator was rebuilt as well:

* The late stages start when ``z(2)`` comes in, in c11 after a frame of
  1100 and in c14 after one of 0011. Three registers hold ``z(0)``, ``U``,
  ``z(1)`` and the new phasor. ``z(2)`` and ``z(3)`` go straight into a
  register for the first factor, which turns by a quarter for the imaginary
  part, so that side of the multipliers needs no operand select and the sum
  no subtraction.
* The phasor is summed into the product registers a stage ahead, so the
  normalizer has no input select. Every term is normalized to 7 bits, and
  the coarse sums take it shifted by two.
* The sums are leaked by the adders that later add the terms. The
  magnitude unit of the coarse terms also takes ``S2`` for the coherence
  check, in the cycle when ``M`` is already leaked to the floor.
* The frame test follows the group and late counts, and the write-back
  takes the tail flags directly.

The multipliers of the 1.1 estimator were left alone. They are free in a
coded burst as well, but the coded products would reach them through an
operand select in front of a multiply-accumulate path that is already short
at synthesis, and through two ports of the estimators synthesized alone.

Synthesis of the estimator alone (``make coded-synth-part``, settings and
constraints unchanged), and of the 1.1 estimator alone with its own settings
before and after the edit:

=========================================  =====  =========  ===============
version                                    cells  registers  worst slack, ps
=========================================  =====  =========  ===============
second                                     3,172  390        -9.0
third                                      2,130  279        -6.9
1.1 estimator, as released                 2,421  301        -17.6
1.1 estimator, with the 1.2 edit           2,497  302        -32.4
=========================================  =====  =========  ===============

::

   estimator: 2,130 cells (279 registers) of a budget of 2,300
   budget: pass

The area fell from 414.2 to 275.2. Taking out one block at a time puts
about 300 cells in the multipliers, 240 in the normalizer, 200 in the frame
test, 130 in the magnitude unit, 60 in ``theta``, 60 in the output selects
and 50 in the phasor. The edit to the 1.1 estimator costs 76 cells there,
so the edits to existing units come to about 140 of their 300. Its slack
alone falls on paths to the new ports, which that synthesis loads with 5 fF
each. ``make coded-synth`` gives 58,698 cells (12,426 registers) against
60,023 (12,536), and a worst slack of -115.2 ps against -137.1 ps, both
from the port ``out_ready`` into the traceback. In that synthesis, run
again with path reports, the worst paths into the two estimators were
-74.3 and -74.6 ps, and -37.1 and -33.7 ps with a rewrite of 62 cells
more, against -47.9 and -50.0 ps with the second version. It shows no cost
of the new connections beyond its own spread.

The synthesis spreads widely on this block. Forty-eight rewrites that
change no result (copies of the operand selects, forms of the stage count,
registers held or taken in every cycle) gave 2,128 to 2,199 cells and -5.6
to -43 ps. We kept the smaller of the two at -9 ps or better, and none
reached zero. The worst paths are the multipliers, the normalizer and the
size sum, which the synthesis sizes to its own estimate of the layout (met
with 1 ps to spare) while the slack report times wires by fan-out. An
area goal gave 2,096 cells and -17.9 ps, and high effort 2,064 cells and
-27.1 ps, so neither setting is proposed.

Checks: Verilator lint (``-Wall``, ``-GL=4``) is clean. The sign-off
command's design and bench checks on the level passed the 12 runs of
``eco/coded/cases`` at 197 Msym/s, and ``make coded-load-check`` passed 12
of 12. The bench and the load check see the sums of the estimator only
through the loads, so we also compared every context write-back of the 12
runs with the second version, with the trace recorder of release 1.1 bound
into the release 1.2 bench: all 55,569 writes were equal. An earlier try of
this version kept ``z(3)`` where the next burst writes ``z(0)``. It passed
the bench and the load check, and differed from the second version in three
runs of that comparison.

``make coded-equiv`` proved the synthesis of the whole patched RTL equal to
the patched RTL in 21 s. The planted fault of ``make coded-load-fault`` sat
on a line that this version no longer has, so its patch now leaves the
same rounding term out of the new ``theta`` sum, and the check caught it in
``coded_s2_packet`` (``theta`` 3919 for 3920 with ``f`` 405).

Not done: zero slack at synthesis, the coverage and mutant checks, and the
layout.
