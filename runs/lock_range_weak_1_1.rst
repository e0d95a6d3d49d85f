Lock range at weak amplitudes, release 1.1
==========================================

Run ``lock_range_weak_1_1`` repeats the lock-range runs of release 1.1 at
amplitudes 64, 24 and 16, with a fifth lead-in in which the same device
sends again. It used the model of commit ce6aba7 with the change to
``model/lock_range.py`` that is committed with this record, which adds the
options ``--amplitude`` and ``--baseline`` and the lead-in ``again``. From the model folder::

    python3 lock_range.py --release 1.1 --amplitude 64 --modes s8 s2 le1m \
        --leads fresh noise gap packet again --offsets 0 25 50 75 100 125 150 \
        --baseline --processes 5 > ../build/lock_range/weak_1_1_a64.txt

and the same with ``--amplitude 24`` and ``--amplitude 16`` (outputs
``weak_1_1_a24.txt`` and ``weak_1_1_a16.txt`` in ``build/lock_range``). Each
command ran 7,800 packets, and they took 264, 260 and 288 s on 5 processes,
13 min 31 s in all, with other jobs on the machine. A trial with 4 seeds at
amplitude 16 took about 30 s for the three modes, which put the whole set at
about 15 minutes, so every mode, amplitude and lead-in was run.

Conditions
----------

Each point is 40 seeded packets, each with a random initial phase, at -150
to +150 kHz in steps of 25 kHz. The packets and the failure rule are those of
run ``lock_range_1_1``. At amplitude 64 the noise is also as before (5 for
the coded modes, 6 for LE 1M). At 24 and 16 every mode runs at noise 3,
which at amplitude 16 is the weak case of the estimator study (run
``preamble_study``). The lead-in packets and the lead-in noise take the
amplitude and noise of the packet under test.

=================  ==============================================================
lead-in            before the packet under test
=================  ==============================================================
fresh stream       nothing
10 ms noise        2,500 frames of noise
80 ms gap          20,000 frames of noise
earlier packet     a packet of the same mode 150 kHz off on the other side of 0
                   (-150 kHz for 0), then 38 frames of noise
same device again  a packet of the same mode at the offset under test, then 38
                   frames of noise
=================  ==============================================================

The noise is in LE 1M for LE 1M and in S = 8 for the coded modes. The noise
lead-ins depend only on the seed, mode and amplitude, so they run once per
seed and each run starts from a copy. The same-device lead-in depends on the
offset and runs inside each run. Its earlier packet draws the same bits,
phase and noise at every offset of a seed.

With the default options the script prints what it printed before the change:
five reduced runs (releases 1.0 and 1.1, lead-in and drift tables, 2 to 4
seeds) gave the same text at ce6aba7 and with the change, apart from the
timing line. At amplitude 64 the four older lead-ins also repeat run
``lock_range_1_1`` at the offsets both share, for example 2 of 40 for S = 8 at
+100 kHz and 5 of 40 for S = 2 at +75 kHz after an earlier packet. The model
self-test passes (30 tests). Its new test runs the same-device lead-in before
two LE 1M packets at +150 and -150 kHz and requires ``f`` within about 5 kHz
of the offset before the packet. It failed when the lead-in's packet was sent
at the opposite offset.

Summary
-------

From a fresh stream at 0 kHz no mode failed in any of the 40 runs at any
amplitude, so that baseline is 0 everywhere, and baseline plus 2 allows 2
failing runs at every offset and lead-in. The worst count of 40 per mode,
amplitude and lead-in, with its offset in kHz:

=====  =========  ==============  ===============  ==============  ===============  =================
mode   amplitude  fresh stream    10 ms noise      80 ms gap       earlier packet   same device again
=====  =========  ==============  ===============  ==============  ===============  =================
S = 8  64         0               0                0               2 (+100)         0
S = 8  24         6 (+150)        7 (+100)         7 (-75, +150)   33 (+150)        0
S = 8  16         40 (3 offsets)  40 (-150, -125)  40 (3 offsets)  40 (-25)         40 (-150, -125)
S = 2  64         0               0                0               5 (+75)          0
S = 2  24         8 (-150)        9 (+125, +150)   9 (+125)        38 (+150)        1 (-125)
S = 2  16         40 (8 offsets)  40 (9 offsets)   40 (9 offsets)  40 (10 offsets)  40 (6 offsets)
LE 1M  64         0               0                0               0                0
LE 1M  24         0               0                0               0                0
LE 1M  16         1 (8 offsets)   1 (8 offsets)    1 (8 offsets)   1 (9 offsets)    1 (4 offsets)
=====  =========  ==============  ===============  ==============  ===============  =================

Offsets, of the 13, where a lead-in failed more than 2 runs:

=====  =========  ========  ============  ===========  =========  ==============  =================
mode   amplitude  baseline  fresh stream  10 ms noise  80 ms gap  earlier packet  same device again
=====  =========  ========  ============  ===========  =========  ==============  =================
S = 8  64         0         0             0            0          0               0
S = 8  24         0         3             7            5          13              0
S = 8  16         0         10            9            9          11              6
S = 2  64         0         0             0            0          2               0
S = 2  24         0         3             8            7          13              0
S = 2  16         0         12            12           12         13              9
LE 1M  64         0         0             0            0          0               0
LE 1M  24         0         0             0            0          0               0
LE 1M  16         0         0             0            0          0               0
=====  =========  ========  ============  ===========  =========  ==============  =================

At amplitude 64 only the earlier packet 150 kHz off fails, as in run
``lock_range_1_1``: S = 8 at most 2 of 40, S = 2 5 of 40 at +75 kHz and 3 at
-125 kHz. After the same device sends again no run failed in any mode.

At amplitude 24 LE 1M failed no run. The coded modes fail a few runs of 40
at most offsets after every lead-in but the same device (up to 6 for S = 8
and 8 for S = 2 from a fresh stream, 7 and 9 after noise). After an earlier
packet at the other end they fail 30 to 38 of 40 at 150 kHz and 29 of 40
(S = 2) at +100 kHz. After the same device S = 8 failed no run and S = 2 one
run at -125 kHz.

At amplitude 16 the coded modes lose the frequency term. From a fresh stream
S = 8 fails 34 to 40 of 40 at -150 to -50 kHz and 36 at +50 kHz, and decodes
every run only at 0, +125 and +150 kHz. After the same device it decodes from
-25 to +50 kHz (1 run failed at -50 kHz), fails 8 to 10 of 40 at +75, -75 and
+100 kHz, 31 at -100 kHz and 40 of 40 at -125 and -150 kHz, and none at +125
and +150 kHz. S = 2 fails 35 to 40 of 40 from 50 kHz either way after every
other lead-in, and 34 to 40 of 40 from 75 kHz after the same device. After an
earlier packet at the other end S = 8 fails 20 and S = 2 11 of 40 even at 0
kHz. LE 1M fails at most 1 of 40 at any point.

Why the coded modes fail at low amplitude
-----------------------------------------

The frequency term acts only in S = 8 frames whose leading half grows by 160
or more, and a locked signal grows it by 128 plus four times
``Re Z >>> bm_shift``, so the margin shrinks with the amplitude. A scratch
check (``growth_check.py``, kept with the outputs in ``build/lock_range`` and
not in the repository) logged the growth of every S = 8 frame of 8 S = 8
packets from a fresh stream:

=========  ===========  ======  ============  ============
amplitude  offset, kHz  median  at least 160  at least 144
=========  ===========  ======  ============  ============
64         0            250     100%          100%
64         50           250     100%          100%
24         0            173     100%          100%
24         50           173     96%           99%
16         0            158     12%           100%
16         50           155     5%            85%
=========  ===========  ======  ============  ============

At amplitude 16 the term is therefore off in 88% to 95% of the frames, and the
loop is left with its phase and integral terms, which false-lock 125 kHz from
the true offset. A second scratch check (``seed_check.py``, same place) ran
S = 8 at amplitude 16 from a fresh stream: at +125 and -125 kHz ``f`` ends the
packet within 3 kHz of 0, and at +150 and -150 kHz at 23 to 27 kHz on the
offset's side, so both signs sit in the false lock. On the positive side every
one of those runs decoded, on the negative side every one failed. We have not
traced why only the false lock below the true offset decodes. The same check
found that LE 1M's single failures at amplitude 16 come from different seeds
at different offsets (seed 25 at 25 kHz, 1 at 100 kHz, 5 at +150 and 39 at
-150 kHz).

At amplitude 24 the term is on in almost every frame but with little margin,
which fits the scattered failures there. The extra failures after noise, where
``f`` stays at 0, and the 30 to 38 of 40 after an earlier packet at the other
end, where ``f`` starts 300 kHz from the offset, were not traced further.

S = 8
-----

Failing runs of 40:

Amplitude 64:

===========  ============  ===========  =========  ==============  =================
offset, kHz  fresh stream  10 ms noise  80 ms gap  earlier packet  same device again
===========  ============  ===========  =========  ==============  =================
-150         0             0            0          0               0
-125         0             0            0          1               0
-100         0             0            0          0               0
-75          0             0            0          0               0
-50          0             0            0          0               0
-25          0             0            0          0               0
0            0             0            0          0               0
+25          0             0            0          0               0
+50          0             0            0          0               0
+75          0             0            0          0               0
+100         0             0            0          2               0
+125         0             0            0          1               0
+150         0             0            0          0               0
===========  ============  ===========  =========  ==============  =================

Amplitude 24:

===========  ============  ===========  =========  ==============  =================
offset, kHz  fresh stream  10 ms noise  80 ms gap  earlier packet  same device again
===========  ============  ===========  =========  ==============  =================
-150         2             4            1          30              0
-125         1             6            1          10              0
-100         2             4            5          6               0
-75          2             1            7          4               0
-50          2             1            1          10              0
-25          0             2            0          6               0
0            0             0            0          5               0
+25          1             1            1          9               0
+50          0             3            2          8               0
+75          3             3            2          5               0
+100         0             7            3          3               0
+125         3             2            6          7               0
+150         6             5            7          33              0
===========  ============  ===========  =========  ==============  =================

Amplitude 16:

===========  ============  ===========  =========  ==============  =================
offset, kHz  fresh stream  10 ms noise  80 ms gap  earlier packet  same device again
===========  ============  ===========  =========  ==============  =================
-150         40            40           40         38              40
-125         40            40           40         38              40
-100         34            31           32         39              31
-75          40            39           40         27              10
-50          39            37           39         39              1
-25          9             26           22         40              0
0            0             0            0          20              0
+25          6             16           16         35              0
+50          36            35           35         34              0
+75          27            35           35         4               8
+100         8             0            1          0               10
+125         0             0            0          2               0
+150         0             2            0          3               0
===========  ============  ===========  =========  ==============  =================

S = 2
-----

Failing runs of 40:

Amplitude 64:

===========  ============  ===========  =========  ==============  =================
offset, kHz  fresh stream  10 ms noise  80 ms gap  earlier packet  same device again
===========  ============  ===========  =========  ==============  =================
-150         0             0            0          0               0
-125         0             0            0          3               0
-100         0             0            0          1               0
-75          0             0            0          0               0
-50          0             0            0          0               0
-25          0             0            0          0               0
0            0             0            0          0               0
+25          0             0            0          0               0
+50          0             0            0          0               0
+75          0             0            0          5               0
+100         0             0            0          2               0
+125         0             0            0          0               0
+150         0             0            0          1               0
===========  ============  ===========  =========  ==============  =================

Amplitude 24:

===========  ============  ===========  =========  ==============  =================
offset, kHz  fresh stream  10 ms noise  80 ms gap  earlier packet  same device again
===========  ============  ===========  =========  ==============  =================
-150         8             2            2          31              0
-125         1             3            2          19              1
-100         2             5            2          18              0
-75          1             4            4          4               0
-50          0             0            2          4               0
-25          0             3            1          3               0
0            0             0            0          4               0
+25          0             2            7          6               0
+50          0             2            6          6               0
+75          1             3            5          12              0
+100         3             5            4          29              0
+125         2             9            9          19              0
+150         4             9            6          38              0
===========  ============  ===========  =========  ==============  =================

Amplitude 16:

===========  ============  ===========  =========  ==============  =================
offset, kHz  fresh stream  10 ms noise  80 ms gap  earlier packet  same device again
===========  ============  ===========  =========  ==============  =================
-150         40            40           40         40              40
-125         40            40           40         40              40
-100         40            40           40         40              40
-75          40            40           40         40              34
-50          39            40           40         40              9
-25          3             27           20         39              1
0            0             0            0          11              0
+25          3             22           16         34              0
+50          38            37           35         40              0
+75          40            40           40         40              37
+100         40            40           40         40              40
+125         40            40           40         40              40
+150         40            40           40         40              40
===========  ============  ===========  =========  ==============  =================

LE 1M
-----

Failing runs of 40:

Amplitude 64:

===========  ============  ===========  =========  ==============  =================
offset, kHz  fresh stream  10 ms noise  80 ms gap  earlier packet  same device again
===========  ============  ===========  =========  ==============  =================
-150         0             0            0          0               0
-125         0             0            0          0               0
-100         0             0            0          0               0
-75          0             0            0          0               0
-50          0             0            0          0               0
-25          0             0            0          0               0
0            0             0            0          0               0
+25          0             0            0          0               0
+50          0             0            0          0               0
+75          0             0            0          0               0
+100         0             0            0          0               0
+125         0             0            0          0               0
+150         0             0            0          0               0
===========  ============  ===========  =========  ==============  =================

Amplitude 24:

===========  ============  ===========  =========  ==============  =================
offset, kHz  fresh stream  10 ms noise  80 ms gap  earlier packet  same device again
===========  ============  ===========  =========  ==============  =================
-150         0             0            0          0               0
-125         0             0            0          0               0
-100         0             0            0          0               0
-75          0             0            0          0               0
-50          0             0            0          0               0
-25          0             0            0          0               0
0            0             0            0          0               0
+25          0             0            0          0               0
+50          0             0            0          0               0
+75          0             0            0          0               0
+100         0             0            0          0               0
+125         0             0            0          0               0
+150         0             0            0          0               0
===========  ============  ===========  =========  ==============  =================

Amplitude 16:

===========  ============  ===========  =========  ==============  =================
offset, kHz  fresh stream  10 ms noise  80 ms gap  earlier packet  same device again
===========  ============  ===========  =========  ==============  =================
-150         1             1            1          1               1
-125         0             0            0          0               0
-100         1             1            1          1               0
-75          0             0            0          0               0
-50          1             1            1          1               0
-25          1             1            1          1               0
0            0             0            0          1               1
+25          1             1            1          1               1
+50          0             0            0          0               0
+75          0             0            0          0               0
+100         1             1            1          1               0
+125         1             1            1          1               0
+150         1             1            1          1               1
===========  ============  ===========  =========  ==============  =================

Not run
-------

Release 1.0 was not run at these amplitudes or with the new lead-in. The
weak amplitudes ran at noise 3 only, and amplitude 64 at its old noise only.
Offsets beyond 150 kHz, steps finer than 25 kHz and drift combined with a
lead-in were not run. These are model runs, and the RTL did not run any of
these stimuli.
