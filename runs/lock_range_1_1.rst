Lock range with lead-ins, releases 1.0 and 1.1
==============================================

Runs ``lock_range_1_0``, ``lock_range_1_1``, ``preamble_study``,
``drift_1_1`` and ``drift_1_0``, with the model of commit 38b600d (after the
design review: integral gate at growth 144, eight CORDIC steps, both
preamble polarities), from the model folder::

    python3 lock_range.py --release 1.0 --processes 4
    python3 lock_range.py --release 1.1 --processes 5
    python3 preamble_study.py --runs 40 --processes 3
    python3 lock_range.py --release 1.1 --drift --processes 4
    python3 lock_range.py --release 1.0 --drift --processes 3

The 1.0 lock-range runs started every packet from a fresh stream at a fixed
phase. A live stream is never fresh: between packets it runs bursts on
noise, and the floor rounding of ``e >>> ki_shift`` walks ``f`` down. The
runs now draw the initial phase per packet and take four lead-ins: none, 10
ms of noise, 80 ms of noise (``f`` saturates in 1.0), and an earlier packet
of the same mode 150 kHz off on the other side of 0. Release 1.0's LE 1M
fails at 0 kHz after every lead-in, in 39, 40 and 17 of 40 runs. Release
1.1 loads ``f``, ``theta``, the metrics and ``G`` from the marked preamble
and gates the integral term by the leading half's growth. It decodes every
LE 1M run from -240 to +240 kHz after every lead-in, and the coded modes
keep their fresh-stream range after noise. After an earlier packet the
coded modes fail now and then from 75 kHz in both releases, and S = 2 at
-100 kHz failed once in 1.1 and not in 1.0; that is listed in the README.

Summary tables as printed (the per-offset tables are in the same outputs,
under ``build/lock_range``):

Release 1.0::

    =====  ==============  ========================  ========================  ========================  ========================
    mode   lead-in         locked in every run, kHz  first failing above, kHz  first failing below, kHz  f after the lead-in, kHz
    =====  ==============  ========================  ========================  ========================  ========================
    LE 1M  fresh stream    -10 to +15                +20 (1 of 40)             -15 (1 of 40)             +0 to +0
    LE 1M  10 ms of noise  none                      +0 (39 of 40)             +0 (39 of 40)             -184 to -34
    LE 1M  saturating gap  none                      +0 (40 of 40)             +0 (40 of 40)             -500 to -484
    LE 1M  earlier packet  none                      +0 (17 of 40)             +0 (17 of 40)             -157 to +154
    S = 8  fresh stream    -240 to +300              none                      -250 (1 of 40)            +0 to +0
    S = 8  10 ms of noise  -300 to +75               +100 (1 of 40)            none                      -204 to -69
    S = 8  saturating gap  none                      +0 (15 of 40)             +0 (15 of 40)             -500 to -487
    S = 8  earlier packet  -75 to +45                +50 (1 of 40)             -100 (1 of 40)            -158 to +154
    S = 2  fresh stream    -230 to +220              +230 (1 of 40)            -240 (1 of 40)            +0 to +0
    S = 2  10 ms of noise  -300 to +50               +75 (1 of 40)             none                      -204 to -69
    S = 2  saturating gap  none                      +0 (21 of 40)             +0 (21 of 40)             -500 to -487
    S = 2  earlier packet  -100 to +50               +75 (3 of 40)             -125 (2 of 40)            -159 to +157
    =====  ==============  ========================  ========================  ========================  ========================

Release 1.1::

    =====  ==============  ========================  ========================  ========================  ========================
    mode   lead-in         locked in every run, kHz  first failing above, kHz  first failing below, kHz  f after the lead-in, kHz
    =====  ==============  ========================  ========================  ========================  ========================
    LE 1M  fresh stream    -240 to +240              +250 (15 of 40)           -250 (16 of 40)           +0 to +0
    LE 1M  10 ms of noise  -240 to +240              +250 (15 of 40)           -250 (16 of 40)           +0 to +0
    LE 1M  saturating gap  -240 to +240              +250 (15 of 40)           -250 (16 of 40)           +0 to +0
    LE 1M  earlier packet  -240 to +240              +250 (15 of 40)           -250 (16 of 40)           -151 to +151
    S = 8  fresh stream    -240 to +300              none                      -250 (1 of 40)            +0 to +0
    S = 8  10 ms of noise  -250 to +230              +240 (1 of 40)            -275 (2 of 40)            +0 to +0
    S = 8  saturating gap  -240 to +220              +230 (1 of 40)            -250 (1 of 40)            +0 to +0
    S = 8  earlier packet  -100 to +75               +100 (2 of 40)            -125 (1 of 40)            -153 to +152
    S = 2  fresh stream    -230 to +220              +230 (1 of 40)            -240 (1 of 40)            +0 to +0
    S = 2  10 ms of noise  -240 to +210              +220 (3 of 40)            -250 (2 of 40)            +0 to +0
    S = 2  saturating gap  -200 to +210              +220 (2 of 40)            -210 (1 of 40)            +0 to +0
    S = 2  earlier packet  -75 to +50                +75 (5 of 40)             -100 (1 of 40)            -153 to +153
    =====  ==============  ========================  ========================  ========================  ========================

LE 1M per offset, release 1.0 (failing runs of 40 at +offset, -offset)::

    ===========  ============  ==============  ==============  ==============
    offset, kHz  fresh stream  10 ms of noise  saturating gap  earlier packet
    ===========  ============  ==============  ==============  ==============
    0            0             39              40              17
    5            0, 0          40, 39          40, 40          26, 21
    10           0, 0          39, 39          40, 40          30, 29
    15           0, 1          40, 39          40, 40          36, 36
    20           1, 1          40, 39          40, 40          40, 38
    25           4, 3          40, 39          40, 40          40, 40
    30           13, 9         40, 39          40, 40          40, 40
    35           25, 25        40, 39          40, 40          40, 40
    40           37, 33        40, 38          40, 40          40, 40
    45           39, 39        40, 37          40, 40          40, 40
    50           39, 40        40, 36          40, 40          40, 40
    75           40, 40        40, 36          40, 40          40, 40
    100          40, 40        40, 32          40, 40          40, 40
    125          40, 40        40, 26          40, 40          40, 40
    150          40, 40        40, 19          40, 40          40, 40
    175          40, 40        40, 33          40, 40          40, 40
    200          40, 40        40, 35          40, 40          40, 40
    210          40, 40        40, 38          40, 40          40, 40
    220          40, 40        40, 40          40, 40          40, 40
    230          40, 40        40, 40          40, 40          40, 40
    240          40, 40        40, 40          40, 40          40, 40
    250          40, 40        40, 40          40, 40          40, 40
    275          40, 40        40, 40          40, 40          40, 40
    300          40, 40        40, 40          40, 40          40, 40
    ===========  ============  ==============  ==============  ==============
    

Estimator study (preamble_study)::

    Estimate error at the load, fresh stream, 40 runs per offset
    
    offset kHz   f error kHz (mean, worst)   theta error deg (mean, worst)   loads
     -150         +0.04,  +4.49                  -0.0,   +6.2                  40
     -125         -0.15,  -3.17                  -0.2,   -7.3                  40
     -100         -0.10,  +4.54                  -0.1,   +7.1                  40
      -75         +0.11,  +4.20                  +0.3,   +7.0                  40
      -50         +0.18,  -3.22                  +0.5,   +6.7                  40
      -25         +0.05,  +4.49                  +0.3,   +7.4                  40
       +0         -0.27,  -4.39                  -0.1,   +8.5                  40
      +25         -0.46,  -3.52                  -0.5,   -7.2                  40
      +50         -0.29,  -3.13                  -0.5,   +7.0                  40
      +75         -0.12,  -3.22                  -0.3,   +6.1                  40
     +100         +0.21,  +3.27                  +0.4,   -5.6                  40
     +125         +0.06,  +5.37                  +0.5,   +8.2                  40
     +150         -0.27,  +5.76                  +0.1,  -10.9                  40
    all          rms 1.70 kHz, worst +5.76 kHz; theta rms 3.0 deg, worst -10.9 deg
    
    Tolerance: failing runs of 40 with f or theta loaded at an error from the truth
    (offsets -150, 0 and +150 kHz together)
    
    f error  -30 kHz, theta error   +0 deg: 9 of 120
    f error  -20 kHz, theta error   +0 deg: 0 of 120
    f error  -15 kHz, theta error   +0 deg: 0 of 120
    f error  -10 kHz, theta error   +0 deg: 0 of 120
    f error   -5 kHz, theta error   +0 deg: 0 of 120
    f error   +5 kHz, theta error   +0 deg: 0 of 120
    f error  +10 kHz, theta error   +0 deg: 0 of 120
    f error  +15 kHz, theta error   +0 deg: 0 of 120
    f error  +20 kHz, theta error   +0 deg: 0 of 120
    f error  +30 kHz, theta error   +0 deg: 8 of 120
    f error   +0 kHz, theta error  -90 deg: 118 of 120
    f error   +0 kHz, theta error  -60 deg: 104 of 120
    f error   +0 kHz, theta error  -45 deg: 8 of 120
    f error   +0 kHz, theta error  -30 deg: 0 of 120
    f error   +0 kHz, theta error  +30 deg: 0 of 120
    f error   +0 kHz, theta error  +45 deg: 14 of 120
    f error   +0 kHz, theta error  +60 deg: 111 of 120
    f error   +0 kHz, theta error  +90 deg: 120 of 120
    
    Alternatives, failing runs of 40 from a fresh stream
    
    f loaded alone: -150:4 -125:13 -100:8 -75:1 -50:6 -25:0 +0:0 +25:0 +50:6 +75:2 +100:4 +125:8 +150:4
    S = 8 frequency term on both preamble frames, no estimator: -150:40 -125:40 -100:39 -75:28 -50:20 -25:3 +0:0 +25:3 +50:19 +75:31 +100:39 +125:39 +150:40
    
    Weak and noisy LE 1M packets, failing runs of 40 (marked unless said)
    
    amplitude, noise, drift    offset kHz   1.0 loop   1.1 gate 160   1.1 gate 144   1.1 unmarked, gate 144   loads (gate 144)
     16,  3.0,   0 kHz         -150         40         10              1             40                      39
     16,  3.0,   0 kHz           +0          3          8              0              3                      39
     16,  3.0,   0 kHz         +150         40         16              1             40                      40
     16,  3.0,  50 kHz         -150         40         40              1             40                      39
     16,  3.0,  50 kHz           +0          2         40              0              2                      39
     16,  3.0,  50 kHz         +150         40         40              1             40                      40
     64, 15.0,   0 kHz         -150         40          1              1             40                      39
     64, 15.0,   0 kHz           +0          0          0              0              0                      38
     64, 15.0,   0 kHz         +150         40          0              0             40                      40
     64, 18.0,   0 kHz         -150         40          6              6             40                      36
     64, 18.0,   0 kHz           +0          0          0              0              0                      36
     64, 18.0,   0 kHz         +150         40          2              2             40                      38
    
    Check on magnitudes (each symbol's pattern against its middle flipped, threshold 1):
    preamble frames rejected and 0x00 / 0xFF frame pairs accepted, of 200
     -150 kHz: preamble rejected 10, 0x00 accepted 0, 0xFF accepted 0
     -100 kHz: preamble rejected 0, 0x00 accepted 0, 0xFF accepted 0
       +0 kHz: preamble rejected 0, 0x00 accepted 0, 0xFF accepted 0
     +100 kHz: preamble rejected 0, 0x00 accepted 0, 0xFF accepted 0
     +150 kHz: preamble rejected 11, 0x00 accepted 0, 0xFF accepted 0
    
    f after 10 ms of LE 1M noise (2500 frames), kHz, 12 runs
    1.0 (floor), noise 6: -146 to -89
    rounded to nearest, noise 6: +124 to +236
    gated at growth 144 (1.1), noise 6: +0 to +0
    gated at growth 144 (1.1), noise 12: -29 to +19
    in 502 s on 3 processes

Drift, release 1.1 (run drift_1_1)::

    Release 1.1
    
    Drift from a fresh stream: failing runs of 40. 'steep' drifts at 400 Hz/us until 50 kHz, 'linear' by 50 kHz evenly over the packet.
    
    =====  ==========  =============  =============  ==============  ==============
    mode   start, kHz  +50 kHz steep  -50 kHz steep  +50 kHz linear  -50 kHz linear
    =====  ==========  =============  =============  ==============  ==============
    LE 1M  -150        0              0              0               0
    LE 1M  -100        0              0              0               0
    LE 1M  -50         0              0              0               0
    LE 1M  0           0              0              0               0
    LE 1M  +50         0              0              0               0
    LE 1M  +100        0              0              0               0
    LE 1M  +150        0              0              0               0
    S = 8  -150        0              0              0               0
    S = 8  -100        0              0              0               0
    S = 8  -50         0              0              0               0
    S = 8  0           0              0              0               0
    S = 8  +50         0              0              0               0
    S = 8  +100        0              0              0               0
    S = 8  +150        0              0              0               0
    S = 2  -150        0              0              0               0
    S = 2  -100        0              0              0               0
    S = 2  -50         0              0              0               0
    S = 2  0           0              0              0               0
    S = 2  +50         0              0              0               0
    S = 2  +100        0              0              0               0
    S = 2  +150        0              0              0               0
    =====  ==========  =============  =============  ==============  ==============
    
    in 49 s on 4 processes

Drift, release 1.0 (run drift_1_0)::

    Release 1.0
    
    Drift from a fresh stream: failing runs of 40. 'steep' drifts at 400 Hz/us until 50 kHz, 'linear' by 50 kHz evenly over the packet.
    
    =====  ==========  =============  =============  ==============  ==============
    mode   start, kHz  +50 kHz steep  -50 kHz steep  +50 kHz linear  -50 kHz linear
    =====  ==========  =============  =============  ==============  ==============
    LE 1M  -150        40             40             40              40
    LE 1M  -100        40             40             40              40
    LE 1M  -50         40             40             40              40
    LE 1M  0           0              0              0               0
    LE 1M  +50         40             39             39              39
    LE 1M  +100        40             40             40              40
    LE 1M  +150        40             40             40              40
    S = 8  -150        0              0              0               0
    S = 8  -100        0              0              0               0
    S = 8  -50         0              0              0               0
    S = 8  0           0              0              0               0
    S = 8  +50         0              0              0               0
    S = 8  +100        0              0              0               0
    S = 8  +150        0              0              0               0
    S = 2  -150        0              0              0               0
    S = 2  -100        0              0              0               0
    S = 2  -50         0              0              0               0
    S = 2  0           0              0              0               0
    S = 2  +50         0              0              0               0
    S = 2  +100        0              0              0               0
    S = 2  +150        0              0              0               0
    =====  ==========  =============  =============  ==============  ==============
    
    in 64 s on 3 processes
