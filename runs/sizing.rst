Sizing runs
===========

The lane count ``L`` was set from the first synthesis of the complete RTL
(commit cf3f8d2), which was synthesized at the slow corner with the
platform's don't-use list of fractional drives for each of the three lane
counts that the plan allows.

===  ======  =========  ==============================  =========================
L    cells   registers  placed WNS at SS, ideal clocks  workload throughput
===  ======  =========  ==============================  =========================
4    52,187  10,879     -25.4 ps                        197.0 Msym/s
8    59,514  11,243     -45.9 ps                        335.4 Msym/s
16   75,459  12,055     +18.5 ps                        487.6 Msym/s
===  ======  =========  ==============================  =========================

L = 4 comes nearest the planned 50,000 cells, so it is the default of the top
and of the Makefile. At L = 4 the heaviest mode (coded S = 2) loads the lanes
to 78% at the real input rate, and the sustained workload with the input
never idle decodes 197 input symbols a microsecond, above the 160 that the
160 streams need. The throughput figures come from the bench's workload run
on the RTL at each L.

Most of the cells do not scale with ``L``. The scheduler's per-stream state
(valid, mode, survivor position, window, staged and first flags, best state,
traceback requests for 160 streams) and its 160-way selects took about 24,000
cells in a unit synthesis at L = 8, more than the correlator's multipliers
(about 13,000). The plan expected the multipliers to dominate.
