Release 1.1 test cases
======================

The folders here are generated files, committed with their generator:
``python3 model/make_cases.py --release 1.1`` writes all twelve from the
channel and the 1.1 model, so change the script and write them again rather
than edit a file. They have the formats of ``tests/cases``, and the patched
testbench reads them with ``+cases=eco/le1m/cases``. ``le1m_offset`` and
``coded_s2_packet`` carry a second, drained phase with the LE 1M preamble
packets and the coded lead-ins, and their phase 0 is the same as in
``tests/cases``. *Oahu-MLSE reference model*, section Release 1.1 runs,
describes the added phases and their seeds.

Each folder also holds ``loads.hex``, the estimator loads that the model
makes, which the preamble load check compares with those of the RTL
(*Oahu-MLSE verification plan*, section Release 1.1).
