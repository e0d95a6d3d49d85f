Repair stage bar and shift timing with scan_en held
===================================================

Run ``eco_findings``, on the kit-update ECO's databases of ``signoff_clean``
(``build/eco/layout``), with a make file of its own in
``build/exp_findings`` that calls the Makefile's layout command at four
threads. No database of ``build/eco`` was written.

Repair stage
------------

``flow/eco_repair.tcl`` only printed a line when its rounds ended with timing
not clean, and the stage went on to save its database. It now prints each
scene that misses its bar and the limit counts, and exits 1 before the SPEF
and the database are written. The released run was clean after one round, so
one round could not show the failure. Two bad inputs did:

* no round allowed (``FLOW_ROUNDS=0``) on ``eco_2_reroute``, exit 1::

    timing not clean after 0 repair rounds
      shift_fast hold WNS        4.1 ps (at least 5)

* one round against a copy of the script with a hold floor of 15 ps, exit 1
  after a full round whose DEF equals the released round's::

    timing not clean after 1 repair rounds
      func_fast  hold WNS       13.9 ps (at least 15)
      shift_fast hold WNS       13.9 ps (at least 15)

The unchanged script with three rounds allowed gave exit 0 after one round,
and its DEF, SPEF and timing report equal the released ``eco_3_repair``
files byte for byte.

Shift with scan_en held at 1
----------------------------

The ECO setup script said that ``scan_en`` held at 1 stops every edge at the
clock gates whose test enable it drives, while the sign-off's shift
constraints hold it at 1 and its checks passed. Counted on ``eco_final`` at
the slow corner, one session a timer and state:

=========================================  ============  ============  ============  ============
count                                      OpenROAD,     OpenROAD,     router,       router,
                                           scan_en 1     scan_en free  scan_en 1     scan_en free
=========================================  ============  ============  ============  ============
register clock pins with a rising edge     8,561         11,848        11,848        11,848
of those, behind the 45 clock gates        0 of 3,287    3,287         3,287         3,287
endpoints with a setup slack               16,953        24,896        24,903        24,903
unconstrained endpoints (check_setup)      5,021         11,871 (SE)   0             11,871 (SE)
=========================================  ============  ============  ============  ============

In the clock gates of the kit, SE at 1 makes the conditional fall arc
(``ENA + !ENA*SE``) true, and OpenROAD's OpenSTA then disables the
unconditional CLK to GCLK arc, the only one that carries the rising edge.
With a copy of the Liberty without that condition it found no unconstrained
endpoint at ``scan_en`` 1. The sign-off command drops the condition in its
own Liberty copies: its release run of the ECO level gave a clock to all
11,848 register clock pins in shift, found no unconstrained endpoint and
timed 11,826 scan-link endpoints a corner, the 3,287 behind the gates among
them. So the sign-off's shift mode leaves no scan link untimed, and the
constraint needs no change. The comment in ``flow/eco_setup.tcl`` and the
specification, section Kit-update ECO, now say this.

Not run: the standalone ``sta``, the fast corner, and any stage into
``build/eco``.
