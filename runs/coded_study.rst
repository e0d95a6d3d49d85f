Coded preamble estimator study, release 1.2
===========================================

In release 1.1 a coded stream acquires only through the phase loop, whose
gates are in absolute metric points, and it keeps the ``f`` of the last
packet, so weak packets and a new device far from the last one failed.
Release 1.2 follows every S = 8 frame between packets with an estimator on
the raw correlations, keeps its sums in the code field, and loads ``f``,
``theta``, the GFSK metrics and ``G`` at the start-of-block mark when the
frames before it held the preamble (*Oahu-MLSE specification*, section
Coded-mode frequency acquisition).

The estimator was first measured in runs ``coded_study`` and
``coded_study_variants``. After the design review of the coded-mode
frequency ECO we changed four things and reran what they touch:

* The seeds. FEC block 1's marked frame is 1100 when bit 0 of the access
  address is 1. Across it the base phase does not turn, where across 0011
  it turns by half a turn, so seeding ``phi = 0`` (states 0 to 3) gave the
  head start to the wrong phase. The load now seeds states 2 and 3
  (``phi = 0`` after a last symbol of 1) and 8 and 9 (``phi = 2`` after a
  0). Every earlier run used the advertising address 0x8E89BED6, which
  marks with 0011, so ``coded_study.py`` now takes ``--address test`` for
  0x71764129.
* The run rule. A preamble frame that fits neither kind cleared the run,
  so weak packets often did not load. One such frame is now taken as the
  expected kind, and a second in a row clears the run. The miss flag takes
  bit 215, the last free bit of the field.
* The check needs ``M >= 64``. With ``S2 = S4 = 0`` it passed and loaded
  ``f`` with +68.8 kHz. The new run rule would let silence build such a run.
* A change between S = 8 and S = 2 between packets neither flushes nor
  restarts the code, because the code field holds the estimator's sums.
  The model gave the same beats before and after on all twelve folders of
  ``eco/le1m/cases``.

A leak of a half on ``S4``, against drift, and a phase-tracked average of
``U`` were tried and not taken.

Runs
----

All from the model folder on four processes, with other jobs on the
machine. The first two ran on commit ce6aba7, the rest on commit 4c2142e
with the changes above.

::

    python3 coded_study.py > ../build/coded_study/coded_study.txt
    python3 coded_study.py variants > ../build/coded_study/coded_study_variants.txt
    python3 coded_study.py budget low limit follow leak false quick \
        > ../build/coded_study/coded_study_2.txt
    python3 coded_study.py --address test budget seeds quick \
        > ../build/coded_study/coded_study_2_test.txt
    python3 coded_study.py leaklow > ../build/coded_study/coded_study_2_leak.txt
    python3 lock_range.py --release 1.2 --amplitude A --modes s8 s2 le1m \
        --leads fresh noise gap packet again --offsets 0 25 50 75 100 125 150 \
        --baseline --processes 4 > ../build/lock_range/weak_1_2_aA.txt

The last ran for A = 64, 24 and 16, together run ``lock_range_weak_1_2``.

========================  =====================  ========
run                       estimator              time
========================  =====================  ========
``coded_study``           first                  2,407 s
``coded_study_variants``  first                  356 s
``coded_study_2``         present                1,181 s
``coded_study_2_test``    present, 0x71764129    251 s
``coded_study_2_leak``    present                88 s
``lock_range_weak_1_2``   present                911 s
========================  =====================  ========

The outputs of the first two were not kept in this build folder.

Before and after
----------------

===========================================  ==============  ==============
measure                                      before          now
===========================================  ==============  ==============
theta rms, 0x71764129, amplitude 16          174.5 deg       7.0 deg
loads of 400 at 9.0 / 6.3 / 3.0 dB           306 / 142 / 14  396 / 352 / 94
failures of 400 at 9.0 / 6.3 dB              119 / 339       59 / 276
check passes on noise, of 800,000 frames     1 and 2         25 and 16
(noise 3 and 5)
check with ``S2 = S4 = M = 0``               passes          fails
===========================================  ==============  ==============

Each row changes one thing. The theta row compares the first seeds with
the present ones (``coded_study_2_test``, section ``seeds``), the load and
failure rows the first run rule with the present one, and the pass row
the first estimator with the present one (``coded_study_2``). At noise 3
and 5 nothing changed: with 0x8E89BED6 the error budget of
``coded_study_2`` repeats that of ``coded_study`` to the last digit, and
with 0x71764129 it gave 0.55, 0.75 and 1.09 kHz rms in ``f`` and 2.9, 4.7
and 7.0 degrees rms in ``theta`` at amplitudes 64, 24 and 16. With either
address the 2,040 packets of the budget all loaded and decoded, and the
quick checks (2,400 packets each) all loaded, decoded and met the target.

The wrong seeds did not fail a packet. From ``coded_study_2_test``,
failing runs of 400 at amplitude 16 (both lead-ins)::

    noise  Es/N0, dB  release 1.2  1.2, phi = 0 seeded   theta rms, now / first
    3      17.6       0            0                     6.8 / 174.8
    8      9.0        65           65                    17.2 / 166.7
    11     6.3        280          281                   25.2 / 160.9
    16     3.0        400          400                   34.7 / 153.9

The trellis recovers from a half turn within a few symbols, so the seeds
were wrong without a visible cost. They are corrected because they give
the head start to the wrong phase.

Weak signals
------------

S = 8 at amplitude 16, 40 seeds at each of -150, -100, 0, +100 and +150
kHz, after a fresh stream and after an earlier packet at the other end
(``coded_study_2``, section ``low``). Loads and failing runs of 200 per
lead-in::

    =====  =========  =========================  ===========  ==========================  ========================  ===========  ===================
    noise  Es/N0, dB  lead-in                    release 1.1  1.2, a miss clears the run  1.2, misses keep the run  release 1.2  1.2, U averaged 1/2
    =====  =========  =========================  ===========  ==========================  ========================  ===========  ===================
    3      17.6       fresh stream               82           200 / 0                     200 / 0                   200 / 0      200 / 0
    3      17.6       earlier packet, other end  95           200 / 0                     200 / 0                   200 / 0      200 / 0
    5      13.1       fresh stream               87           198 / 1                     200 / 0                   200 / 0      200 / 0
    5      13.1       earlier packet, other end  98           198 / 1                     200 / 0                   200 / 0      200 / 0
    8      9.0        fresh stream               140          153 / 56                    200 / 29                  198 / 29     198 / 22
    8      9.0        earlier packet, other end  180          153 / 63                    200 / 29                  198 / 30     198 / 23
    11     6.3        fresh stream               184          71 / 165                    190 / 134                 176 / 137    176 / 141
    11     6.3        earlier packet, other end  196          71 / 174                    190 / 137                 176 / 139    176 / 143
    16     3.0        fresh stream               200          7 / 200                     73 / 200                  47 / 200     47 / 200
    16     3.0        earlier packet, other end  200          7 / 200                     73 / 200                  47 / 200     47 / 200
    =====  =========  =========================  ===========  ==========================  ========================  ===========  ===================

The load's error over both lead-ins::

    =====  ==========================  =====  =====  =======  =========  ===========
    noise  estimator                   loads  f rms  f worst  theta rms  theta worst
    =====  ==========================  =====  =====  =======  =========  ===========
    3      1.2, a miss clears the run  400    1.11   +3.17    6.8        +17.3
    3      1.2, misses keep the run    400    1.11   +3.17    6.8        +17.3
    3      release 1.2                 400    1.11   +3.17    6.8        +17.3
    3      1.2, U averaged 1/2         400    1.11   +3.17    6.0        +14.6
    5      1.2, a miss clears the run  396    1.62   -4.05    10.8       -27.8
    5      1.2, misses keep the run    400    1.61   -4.05    10.8       -27.8
    5      release 1.2                 400    1.61   -4.05    10.8       -27.8
    5      1.2, U averaged 1/2         400    1.61   -4.05    9.3        -24.5
    8      1.2, a miss clears the run  306    2.60   +8.30    17.7       +44.7
    8      1.2, misses keep the run    400    2.51   +8.30    17.3       +44.7
    8      release 1.2                 396    2.49   +8.30    17.2       +44.7
    8      1.2, U averaged 1/2         396    2.49   +8.30    14.7       -37.8
    11     1.2, a miss clears the run  142    4.17   +12.94   24.5       +69.5
    11     1.2, misses keep the run    380    3.75   -14.89   25.0       +65.4
    11     release 1.2                 352    3.81   -14.89   25.1       +65.4
    11     1.2, U averaged 1/2         352    3.81   -14.89   21.7       -57.7
    16     1.2, a miss clears the run  14     6.51   -10.84   34.6       -56.0
    16     1.2, misses keep the run    146    4.88   -14.06   32.4       -83.9
    16     release 1.2                 94     5.33   -14.06   34.6       -83.9
    16     1.2, U averaged 1/2         94     5.33   -14.06   30.1       -75.4
    =====  ==========================  =====  =====  =======  =========  ===========

The rule that keeps the run over any number of misses fails as often as
the chosen one (58 and 271 against 59 and 276 of 400 at 9.0 and 6.3 dB)
but passes the check on noise far more often::

    ==========================  =======  =======
    estimator                   noise 3  noise 5
    ==========================  =======  =======
    1.2 as first committed      1        2
    1.2, a miss clears the run  1        2
    1.2, misses keep the run    89       40
    release 1.2                 25       16
    ==========================  =======  =======

Release 1.1's limit at 0 kHz from a fresh stream (section ``limit``)::

    =====  =========  ==========  ==========  ==========  ==========
    noise  Es/N0, dB  S = 8, 1.1  S = 2, 1.1  S = 8, 1.2  S = 2, 1.2
    =====  =========  ==========  ==========  ==========  ==========
    3      17.6       0           0           0           0
    5      13.1       0           0           0           0
    6      11.5       0           1           0           0
    7      10.2       3           1           2           1
    8      9.0        3           3           3           2
    9      8.0        15          9           15          5
    10     7.1        17          14          18          15
    11     6.3        28          20          26          21
    12     5.5        38          33          35          34
    13     4.8        37          33          39          34
    14     4.2        39          40          40          39
    16     3.0        40          40          40          40
    =====  =========  ==========  ==========  ==========  ==========

1.1 starts failing at noise 7 (10.2 dB) in S = 8 and noise 6 (11.5 dB) in
S = 2, and 1.2 fails about as often at 0 kHz. At 6.3 dB 1.2 fails 23 to 32
of 40 at each offset, about 1.1's own count at 0 kHz (28), and at 3 dB both
fail every packet. The averaged ``U`` cut the failures at 9.0 dB from 59 to
45 of 400 and raised them at 6.3 dB from 276 to 284. It would need 16
context bits that the field does not have.

Drift
-----

A leak of a half on ``S4`` alone (``coded_study_2``, section ``leak``) has
the noise error of a leak of a half on every sum, because ``f`` comes from
``S4``: 0.86, 1.36 and 2.08 kHz rms, 2.78, 5.57 and 8.50 kHz at worst at
amplitudes 64, 24 and 16. It cuts the drift lag at the load from 7.7 to
8.3 kHz rms to 4.9 to 5.5 kHz, and the weak drifting packets from 363 to
191 failures of 800 (1.1 555, 1.2 loaded at the truth 61). With more noise
(``coded_study_2_leak``)::

    =====  =========  =========================  ===========  ================
    noise  Es/N0, dB  lead-in                    release 1.2  1.2, S4 leak 1/2
    =====  =========  =========================  ===========  ================
    3      17.6       fresh stream               200 / 0      200 / 0
    3      17.6       earlier packet, other end  200 / 0      200 / 0
    5      13.1       fresh stream               200 / 0      200 / 0
    5      13.1       earlier packet, other end  200 / 0      200 / 0
    8      9.0        fresh stream               198 / 29     198 / 40
    8      9.0        earlier packet, other end  198 / 30     198 / 41
    11     6.3        fresh stream               176 / 137    176 / 147
    11     6.3        earlier packet, other end  176 / 139    176 / 148
    16     3.0        fresh stream               47 / 200     47 / 200
    16     3.0        earlier packet, other end  47 / 200     47 / 200
    =====  =========  =========================  ===========  ================

    Estimate at the load, both lead-ins:

    =====  ================  =====  =====  =======  =========  ===========
    noise  estimator         loads  f rms  f worst  theta rms  theta worst
    =====  ================  =====  =====  =======  =========  ===========
    3      release 1.2       400    1.11   +3.17    6.8        +17.3
    3      1.2, S4 leak 1/2  400    2.07   -5.96    9.0        +23.0
    5      release 1.2       400    1.61   -4.05    10.8       -27.8
    5      1.2, S4 leak 1/2  400    3.18   -7.91    14.3       -35.3
    8      release 1.2       396    2.49   +8.30    17.2       +44.7
    8      1.2, S4 leak 1/2  396    5.04   +14.75   22.8       +59.5
    11     release 1.2       352    3.81   -14.89   25.1       +65.4
    11     1.2, S4 leak 1/2  352    7.72   -28.42   33.8       -101.0
    16     release 1.2       94     5.33   -14.06   34.6       -83.9
    16     1.2, S4 leak 1/2  94     10.48  -32.37   46.2       -122.1
    =====  ================  =====  =====  =======  =========  ===========

We kept the quarter, because a worst error of 8.5 kHz at noise 3 is close
to the 10 kHz a weak packet tolerates and more noise makes it worse.

Release 1.1 decodes weak S = 8 packets drifting upward from +100 and +150
kHz through its false lock 125 kHz below the carrier (section ``follow``,
``f`` and the carrier in kHz at frames of the packet, 40 packets each)::

    ===========  ======  =====  ========  ========  =========  ================
    offset, kHz  frame   truth  f median  f lowest  f highest  truth - f median
    ===========  ======  =====  ========  ========  =========  ================
    +100         20      133.6  -0.6      -8.1      +20.3      134.2
    +100         40      150.0  +5.6      -6.3      +29.5      144.4
    +100         60      150.0  +20.5     -0.7      +34.4      129.5
    +100         94      150.0  +24.2     +6.3      +40.0      125.8
    +100         140     150.0  +24.4     +6.6      +26.4      125.6
    +100         200     150.0  +24.9     +23.2     +27.1      125.1
    +100         243     150.0  +24.8     +22.9     +26.9      125.2
    +100         failed  1
    +150         20      183.6  +12.2     +3.9      +22.2      171.4
    +150         40      200.0  +22.0     +7.6      +33.9      178.0
    +150         60      200.0  +31.0     +17.6     +45.2      169.0
    +150         94      200.0  +44.2     +17.1     +53.7      155.8
    +150         140     200.0  +64.1     +28.1     +86.7      135.9
    +150         200     200.0  +74.7     +45.4     +78.4      125.3
    +150         243     200.0  +74.5     +42.2     +76.7      125.5
    +150         failed  2
    ===========  ======  =====  ========  ========  =========  ================

From ``f = 0`` the weak loop, without its frequency term, walks to the
carrier less 125 kHz and stays there, and such packets decode. 1.2 loads
``f`` near the carrier at the mark instead, when the drift has reached 33.6
kHz, and the weak loop does not follow the 16.4 kHz that come after.

Lock range
----------

Release 1.2 with ``lock_range.py`` at amplitudes 64, 24 and 16 (7,800
runs each, S = 8, S = 2 and LE 1M, offsets 0 to 150 kHz of either sign,
five lead-ins). The summaries of the three outputs::

    amplitude 64   S = 8, S = 2 and LE 1M locked from -150 to +150 kHz
                   after every lead-in, no run failed
    amplitude 24   the same
    amplitude 16   S = 8 and S = 2 the same, LE 1M failed 1 of 40 at
                   most at each point

The baseline tables read "worst of 40" 0 for every coded mode and lead-in
at all three amplitudes, 1 for LE 1M at 16, and "above baseline + 2"
``none`` everywhere. From ``weak_1_2_a16.txt``::

    LE 1M  fresh stream       0 to 0                    +25 (1 of 40)             -25 (1 of 40)             +0 to +0
    LE 1M  earlier packet     none                      +0 (1 of 40)              +0 (1 of 40)              -151 to +151
    7800 runs in 288 s on 4 processes

The LE 1M table at amplitude 16 is the one of run ``lock_range_weak_1_1``
point for point, so LE 1M keeps its 1.1 figures. On the same seeds release
1.1 failed coded packets up to 2 (S = 8) and 5 (S = 2) of 40 at amplitude
64, 33 and 38 at 24, and 40 at 16 (run ``lock_range_weak_1_1``). The runs
took 347, 275 and 289 s.

Checks
------

Releases 1.0 and 1.1 are unchanged. ``make_cases.py`` and
``make_cases.py --release 1.1`` with ``--root`` into a scratch folder (53
s for both) gave every file of ``tests/cases`` and ``eco/le1m/cases`` bit
for bit (``eco/le1m/cases/README.rst`` is not written by the script). The
1.2 model gave the same beats as the first 1.2 model on all twelve folders
of ``eco/le1m/cases``: nine match their expected beats, and
``coded_s2_packet``, ``core_reset`` and ``mode_change`` differ as before.

The self-test (``python3 -m pytest -q -p no:cacheprovider
model/test_model.py``) has 48 tests. The new ones were each seen to fail
on a copy of the model with a fault: the 1100 case of the seed test with
the first seeds, the miss test with a miss clearing the run and with
misses never clearing it, the minimum test without the minimum, the mode
change test with a flush that sends ``out_last`` on a mode change between
packets, and the silence test with misses never clearing the run and no
minimum.

First estimator
---------------

The figures below are from runs ``coded_study`` and
``coded_study_variants`` on the first estimator. The error budget and the
tolerance hold for the present one (the budget was repeated exactly). The
decay and the 1.1-only tables are unaffected. The worst-count table, the
false loads, the variants table and the drift table are superseded by the
runs above. The gap table was not repeated.

Worst failing runs of 40 over the offsets -150 to +150 kHz (steps of 25
kHz), per lead-in, release 1.1 against release 1.2:

=====  =========  ============  ============  ============  ==============  ============
mode   amplitude  fresh         10 ms noise   80 ms gap     earlier, other  same device
=====  =========  ============  ============  ============  ==============  ============
S = 8  64         0 / 0         0 / 0         0 / 0         1 / 0           0 / 0
S = 8  24         6 / 0         5 / 0         6 / 0         34 / 0          0 / 0
S = 8  16         40 / 0        40 / 0        40 / 0        40 / 0          40 / 0
S = 2  64         0 / 0         0 / 0         0 / 0         6 / 0           0 / 0
S = 2  24         8 / 0         7 / 0         7 / 0         39 / 0          0 / 0
S = 2  16         40 / 0        40 / 0        40 / 0        40 / 0          40 / 0
=====  =========  ============  ============  ============  ==============  ============

Estimate at the load against the truth, fresh stream, S = 8, -200 to +200
kHz (``coded_study``)::

    f in kHz, theta in degrees. Over all offsets:
    =========  =====  =====  =====  =======  =========  ===========
    amplitude  noise  loads  f rms  f worst  theta rms  theta worst
    =========  =====  =====  =====  =======  =========  ===========
    64         5.0    680    0.55   +1.66    2.9        +9.9
    24         3.0    680    0.75   -3.13    4.7        -14.0
    16         3.0    680    1.09   -4.35    7.1        +20.0
    =========  =====  =====  =====  =======  =========  ===========

Tolerance of the load (``coded_study``)::

    Tolerance: failing runs of 120 (offsets -150, 0 and +150 kHz) with f or theta loaded at an error from the truth

    ============  ================  =========  =========  =========  =========
    f error, kHz  theta error, deg  S = 8, 64  S = 8, 16  S = 2, 64  S = 2, 16
    ============  ================  =========  =========  =========  =========
    -30           0                 0          95         0          92
    -20           0                 0          70         0          67
    -15           0                 0          41         0          43
    -10           0                 0          0          0          1
    +10           0                 0          6          0          1
    +15           0                 0          53         0          60
    +20           0                 0          66         0          71
    +30           0                 0          111        0          101
    0             -60               0          14         0          12
    0             -45               0          0          0          0
    0             -30               0          0          0          0
    0             +30               0          0          0          0
    0             +45               0          0          0          0
    0             +60               0          9          0          12
    ============  ================  =========  =========  =========  =========

False loads (``coded_study``)::

    False loads

    Noise-only stream at noise 3, the check evaluated at each of 400000 frames: passed at 1
    Noise-only stream at noise 5, the check evaluated at each of 400000 frames: passed at 2

    FEC blocks 1 and 2 (S = 8) marked without a preamble, 200 runs a point: loads and failing runs

    =====================  =========  ===========  =========  ==========  ==========
    ahead of the mark      amplitude  offset, kHz  1.2 loads  1.1 failed  1.2 failed
    =====================  =========  ===========  =========  ==========  ==========
    40 noise frames        64         -150         0          10          10
    40 noise frames        64         0            0          0           0
    40 noise frames        64         +150         0          0           0
    40 noise frames        16         -150         0          197         197
    40 noise frames        16         0            0          0           0
    40 noise frames        16         +150         0          10          10
    24 random code frames  64         -150         1          0           0
    24 random code frames  64         0            1          0           0
    24 random code frames  64         +150         1          0           0
    24 random code frames  16         -150         1          198         197
    24 random code frames  16         0            1          0           0
    24 random code frames  16         +150         1          0           0
    =====================  =========  ===========  =========  ==========  ==========

Decay of f on noise (``coded_study``)::

    Decay of f on noise, f' = f - (f >>> k) below the integral gate (release 1.1 otherwise)

    Same device again (earlier packet at the same offset, 38 noise frames), failing runs of 40

    =====  =========  ===========  ===========  ====================  ====================  ====================
    mode   amplitude  offset, kHz  release 1.1  1.1 with decay k = 3  1.1 with decay k = 4  1.1 with decay k = 5
    =====  =========  ===========  ===========  ====================  ====================  ====================
    S = 8  24         -150         0            11                    11                    5
    S = 8  24         -100         0            13                    5                     5
    S = 8  24         -50          0            5                     6                     1
    S = 8  24         0            0            0                     0                     0
    S = 8  24         +50          0            7                     4                     2
    S = 8  24         +100         0            10                    5                     8
    S = 8  24         +150         0            7                     13                    5
    S = 2  24         -150         0            10                    5                     15
    S = 2  24         -100         0            8                     13                    10
    S = 2  24         -50          0            5                     4                     1
    S = 2  24         0            0            0                     0                     0
    S = 2  24         +50          0            7                     3                     3
    S = 2  24         +100         0            6                     10                    5
    S = 2  24         +150         0            12                    10                    10
    S = 8  16         +150         0            3                     2                     0
    S = 8  64         worst        0            0                     -                     -
    S = 2  64         worst        0            0                     -                     -
    =====  =========  ===========  ===========  ====================  ====================  ====================

    Same device again after 325 noise frames, amplitude 24, failing runs of 20

    =====  ===========  ===========  ====================
    mode   offset, kHz  release 1.1  1.1 with decay k = 3
    =====  ===========  ===========  ====================
    S = 8  -150         0            6
    S = 8  -100         0            3
    S = 8  -50          0            3
    S = 8  0            0            0
    S = 8  +50          0            2
    S = 8  +100         0            1
    S = 8  +150         0            3
    S = 2  -150         0            4
    S = 2  -100         0            2
    S = 2  -50          0            1
    S = 2  0            0            0
    S = 2  +50          0            3
    S = 2  +100         0            4
    S = 2  +150         0            4
    =====  ===========  ===========  ====================

    Release 1.1, S = 8 from a fresh stream at amplitude 16: failing runs of 40

    ===========  =======  =======
    offset, kHz  noise 3  noise 1
    ===========  =======  =======
    -50          39       39
    +50          36       35
    ===========  =======  =======

Estimator variants (``coded_study_variants``)::

    Estimator variants: failing runs of 200 over -150, -100, 0, +100, +150 kHz, and loads

    =====  =========  =========================  =============  =========================  ===================  ===============================
    mode   amplitude  lead-in                    release 1.2    1.2, marked code bit kept  1.2, fit margin 1/8  1.2, f from the lag-2 sum alone
    =====  =========  =========================  =============  =========================  ===================  ===============================
    S = 8  64         fresh stream               0 (200 loads)  0 (200 loads)              0 (200 loads)        0 (200 loads)
    S = 8  64         earlier packet, other end  0 (200 loads)  0 (200 loads)              0 (200 loads)        0 (200 loads)
    S = 8  16         fresh stream               0 (200 loads)  0 (200 loads)              6 (182 loads)        1 (200 loads)
    S = 8  16         earlier packet, other end  0 (200 loads)  0 (200 loads)              12 (182 loads)       1 (200 loads)
    S = 2  64         fresh stream               0 (200 loads)  0 (200 loads)              0 (200 loads)        0 (200 loads)
    S = 2  64         earlier packet, other end  0 (200 loads)  0 (200 loads)              0 (200 loads)        0 (200 loads)
    S = 2  16         fresh stream               0 (200 loads)  0 (200 loads)              17 (179 loads)       0 (200 loads)
    S = 2  16         earlier packet, other end  0 (200 loads)  0 (200 loads)              21 (179 loads)       0 (200 loads)
    =====  =========  =========================  =============  =========================  ===================  ===============================

    Over all offsets, f from the lag-2 sum alone:

    amplitude  noise  loads  f rms  f worst  theta rms  theta worst
    =========  =====  =====  =====  =======  =========  ===========
    64         5.0    680    2.21   -6.88    5.3        +14.3
    24         3.0    680    2.98   +12.94   7.4        +26.4
    16         3.0    680    3.67   +15.38   9.4        -28.8

    Over all offsets, phasor of all four symbols:

    amplitude  noise  loads  f rms  f worst  theta rms  theta worst
    =========  =====  =====  =====  =======  =========  ===========
    64         5.0    680    0.61   +4.10    3.6        +22.6
    24         3.0    680    0.95   +6.54    5.7        +38.3
    16         3.0    680    1.36   +8.98    8.6        +52.1

    Over all offsets, leak 1/2:

    amplitude  noise  loads  f rms  f worst  theta rms  theta worst
    =========  =====  =====  =====  =======  =========  ===========
    64         5.0    680    0.86   -2.78    3.8        +11.1
    24         3.0    680    1.36   -5.57    6.1        -19.7
    16         3.0    680    2.08   -8.50    9.3        +28.3

Drift at amplitude 16 (``coded_study_variants``)::

    Drift of 50 kHz at 400 Hz/us, amplitude 16, fresh stream: failing runs of 40

    =====  ==========  ===========  ===========  ===========  =============  =======================
    mode   drift, kHz  offset, kHz  release 1.1  release 1.2  1.2, leak 1/2  1.2 loaded at the truth
    =====  ==========  ===========  ===========  ===========  =============  =======================
    S = 8  +50         -150         36           6            1              0
    S = 8  +50         -100         37           6            2              0
    S = 8  +50         0            4            10           1              0
    S = 8  +50         +100         1            28           20             5
    S = 8  +50         +150         2            32           26             9
    S = 8  -50         -150         37           32           25             9
    S = 8  -50         -100         40           22           12             5
    S = 8  -50         0            16           17           7              1
    S = 8  -50         +100         35           10           3              0
    S = 8  -50         +150         5            6            2              0
    S = 2  +50         -150         40           7            0              0
    S = 2  +50         -100         39           4            0              0
    S = 2  +50         0            9            11           4              0
    S = 2  +50         +100         40           35           18             3
    S = 2  +50         +150         40           40           32             15
    S = 2  -50         -150         40           36           17             8
    S = 2  -50         -100         40           29           14             4
    S = 2  -50         0            17           13           5              1
    S = 2  -50         +100         37           15           1              0
    S = 2  -50         +150         40           5            1              1
    =====  ==========  ===========  ===========  ===========  =============  =======================

Gap after an earlier packet (``coded_study``)::

    Earlier packet at the other end, then a gap of N noise frames: failing runs of 40, worst over -150, -100, 0, +100, +150 kHz (release 1.2)

    =====  =========  ======  =====  =====  =====  =====  =====  ======  ======
    mode   amplitude  target  N = 0  N = 1  N = 2  N = 4  N = 8  N = 16  N = 38
    =====  =========  ======  =====  =====  =====  =====  =====  ======  ======
    S = 8  64         0       0      0      0      0      0      0       0
    S = 8  24         2       0      0      0      0      0      0       0
    S = 8  16         2       0      0      0      0      0      0       0
    S = 2  64         0       0      0      0      0      0      0       0
    S = 2  24         2       0      0      0      0      0      0       0
    S = 2  16         2       0      0      0      0      0      0       0
    =====  =========  ======  =====  =====  =====  =====  =====  ======  ======

Not run or open
---------------

The drift table with each lead-in and the gap table were not repeated on
the present estimator, nor was the tolerance run. Drift at amplitude 16
stays open (363 of 800 weak drifting packets fail). There is no 1.2 case
set and no RTL. The widths of the context fields are argued from the
terms' ranges, and the model does not saturate them.
