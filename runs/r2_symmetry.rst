Stream symmetry of the 2.0 level
================================

Run ``r2_symmetry``: the port case ``stream_symmetry`` at commit fc5155a,
on ``r2/rtl`` and on a copy in which the scheduler's bank of stream 78
treats every accepted traceback as a mode-change flush. The level's
mutant analysis with the locked testbench left that mutant alive, because
the bench never sends stream 78 enough frames after its first periodic
traceback. The RTL was not changed.

The case enables streams 5, 77, 78, 79 and 140 after power-up, commits a
nonzero reference table and sends each stream the same 352 frames, in a new
stream order every round and with random ``out_ready`` stalls. The frames
are 20 LE 1M, then 264 at S = 8 from mark 1 to mark 2, then 68 at S = 2 from
mark 1 to mark 2. Streams are independent, so every stream must send the
beats of stream 5 in the same order, with the same data, count, start, last
and mode. The interface rules give at least 19 beats a stream (4 LE 1M
periodic tracebacks and the mode-change flush, and in each coded block 3
periodic tracebacks of two beats and the end-of-block flush).

All runs used 4 threads::

    make r2-port-cases
    make r2-port-cases-mutant
    make r2-port-cases-before

Results
-------

=====================  ===================================  ===========================================
run                    ``stream_symmetry``                  target
=====================  ===================================  ===========================================
``r2/rtl``             PASS: 23 beats on each stream, 2     ``r2-port-cases`` PASS, 6 of 6 cases in
                       with ``out_last``, no frame          178 s (125 s build, 3 s for the case)
                       dropped, 300 cycles of held output
planted copy           FAIL: stream 78 sends 13 beats       ``r2-port-cases-mutant`` PASS in 73 s
                       (the others 23), and its beat 1      (71 s build, 2 s for the case)
                       differs
``r2/rtl`` of df419f5  PASS: 23 beats on each stream        ``r2-port-cases-before`` PASS, 5 of 5 cases
                                                            fail in 155 s; ``stream_symmetry`` was run
                                                            on its own afterwards (85 s)
=====================  ===================================  ===========================================

The case covers about 36 us of simulated time. The five older cases gave
the same figures as in run ``r2_port_cases`` (flush worst 251 and 324
cycles on ``r2/rtl``, 2,261 and 6,754 on df419f5).

The planted line and the verdict on the copy, as printed::

    planted in .../port_cases/mutant/rtl/mlse_scheduler.sv: end else if (accept_here && job_flush) begin -> end else if (accept_here && (job_flush || s == 78)) begin
    stream_symmetry          FAIL: beat 1 of stream 78 differs from stream 5's: stream 78 data ddff count 16 start 0 last 0 mode 0 cycle 2246, against stream 5 data ba5b count 16 start 0 last 0 mode 0 cycle 1958 (2 errors in all)
                             2 s  beats=23,23,13,23,23 lasts=2,2,2,2,2 fewest=13 least_allowed=19 held=244 drops=0 frames=1761

Stream 78's first periodic traceback (ca27) matches. The copy then clears
the stream's position and window, so the next LE 1M traceback waits for 32
more symbols, until the 16th frame, and carries the bits of stream 5's
third beat (ddff). Stream 78 sends 3 beats in LE 1M instead of 5 and 5 in
each coded block instead of 9. The second error of the run is the beat
count (13 against the 19 allowed).

Weaknesses
----------

``stream_symmetry`` passes on df419f5, so ``r2-port-cases`` on that RTL now
prints ``1 passed, 5 failed``. The port-case fault of ``make
r2-check-faults`` still looks for ``0 passed, 5 failed`` and will report it
as failed without its message until that pattern is changed.
``r2-check-faults`` was not run. ``r2-port-cases-before`` runs the five
older cases only and still passes.

The case compares the streams with each other and with no model, so a
fault that changes every stream alike passes it. The lower bound of 19
beats only stops a short or empty output. One seed was run.
