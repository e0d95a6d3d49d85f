Coded preamble estimator study, release 1.2
===========================================

Runs ``coded_study`` and ``coded_study_variants``, with the release 1.2
model on top of commit ce6aba7, from the model folder, each on four
processes::

    python3 coded_study.py > ../build/coded_study/coded_study.txt
    python3 coded_study.py variants > ../build/coded_study/coded_study_variants.txt

The first took 2,407 s and the second 356 s. The second repeats the
variants section after three rows were added to it (the phasor over four
symbols, a leak of a half, and the drift at amplitude 16); its other rows
are the same as in the first run.

In release 1.1 a coded stream acquires only through the phase loop, whose
gates are in absolute metric points, and it keeps the ``f`` of the last
packet. Weak packets and a new device far from the last one failed. Release
1.2 follows every S = 8 frame between packets with an estimator on the raw
correlations, keeps its sums in the code field, and loads ``f``, ``theta``,
the GFSK metrics and ``G`` at the start-of-block mark when the frames
before it held the preamble (*Oahu-MLSE specification*, section Coded-mode
frequency acquisition). On the target's ladder release 1.2 decoded all
15,600 packets and loaded at every one.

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

Releases 1.0 and 1.1 were checked against the model of commit ce6aba7 on
the same machine. ``make_cases.py`` and ``make_cases.py --release 1.1``,
written into a scratch folder, gave the files of ``tests/cases`` and
``eco/le1m/cases`` bit for bit. ``lock_range.py --release 1.0`` and
``--release 1.1`` with ``--offsets 0 50 100 150 --runs 10 --processes 4``
(840 runs each, every mode and lead-in) printed the same tables with both
models. ``lock_range.py --modes le1m --processes 4`` printed the same
tables with ``--release 1.1`` and ``--release 1.2`` (7,520 runs each, 230 s
for 1.2), so LE 1M keeps its 1.1 figures.

Run through the 1.2 model (``mlse_model.py --release 1.2`` on each folder
of ``eco/le1m/cases``), nine of the twelve 1.1 cases match their expected
beats. ``coded_s2_packet`` (streams 92 and 93) and ``core_reset`` (streams
31 and 32) differ only in beats outside any block, and ``mode_change``
differs on every stream, whose S = 2 block without a start mark flushes
empty where 1.1 sends its two bits.

The self-test (``python3 -m pytest -q -p no:cacheprovider
model/test_model.py``) has four new tests in seven cases. Each test was seen
to fail on a copy of the model with a fault: ``theta`` loaded a quarter turn
off (the S = 2 case of the load test), a check that passes on any run
(noise with marks), code steps between packets (no code steps between
packets), and an integral gate at 150 (the 1.1 cases).

Not run or open: drift at amplitude 16 fails 4 to 40 of 40 in 1.2 as in
1.1; there is no 1.2 case set and no RTL; the widths of the context fields
are argued from the terms' ranges, and the model does not saturate them.
