First whole sign-off at L = 4
=============================

``signoff run signoff/oahu_mlse.toml -j 8`` on the layout of ``route_l4``,
with the supply bumps of the configuration (two rows of 10 um bumps on the
M9 straps). It took 24 minutes. The verdict is SIGNOFF FAIL.

Layout and decks pass: placement, grid, macros, routing (no router marker,
no open or short), DRC (no marker outside the rules that stock blocks
break) and LVS. The clocks pass too, with 25.8 ps of skew, 14.0 ps of port
register offset against a window of 48.8 ps, and 36.1 ps of clock slew at TT.
Setup is met in both modes at every corner (+29.1 ps at SS in ``func``, where
the flow read +17.6 ps), and so is hold in ``func`` (+4.9 ps at FF, flow
+5.5 ps).

The failing classes, with the report's lines:

Timing of the layout::

  FAIL electrical  slew/func/SS: 12 pins over; worst rebuffer365/A 0.3758 ns (at most 0.32)
                   port_buffers: 13 ports meet logic with no buffer or pad between:
                   core_rst_n, in_valid, out_ready, out_valid, reg_ack and 8 more
  FAIL slack       hold/shift/SS: -0.059188 ns (at least 0), core_rst_n to
                   u_core_reset.stage[0]$_DFF_P_/D; 2 of 24618 endpoints miss

The slew misses are on repair buffers whose nets sign-off's extraction reads
slower than the flow's estimate, which repaired them to the limit exactly.
The flow put no buffer on the ports. The hold miss exists only in shift mode:
there the reset pins reach the first synchronizer stage, while the
functional constraints waive hold from them, and the flow repairs with the
functional constraints alone. All three are mended in the flow and checked
in ``route_l4_fix``.

Function, from the RTL and the testbench::

  FAIL bench       0 of 12 items passed: BENCH FAIL le1m_offset: 2 errors, after:
                   ERROR at 133.813 ns (cycle 137): control: address 011 read
                   00030314, expected 00130314 under mask 007f7777
  FAIL gatesim     0 of 24 items passed (the same error on both netlists)
  ERROR coverage, mutants, power, ir: the same bench error stops the run

Every test fails on the RTL already, at the same register read, so this is
no layout fault. Power and the IR drop at the bumps were therefore not
measured.

Constraints and crossings::

  FAIL sdc         input_delay/func: scan_in[0]: no [[timing.port]] gives input_ns;
                   input_delay/shift: core_rst_n, in_data[0] and 140 more: no
                   [[timing.port]] gives input_ns (and the outputs alike)
  FAIL crossings   unlisted/func: 3875 crossings with no [[crossing]] entry:
                   core_rst_n (asynchronous) to u_core_reset.stage[0] (clk_core) ...
  ERROR goals      bench_throughput_msym_s: this run measured no figure
  ERROR record     runs/signoff.csv has no row for oahu_mlse

The port limits cover the functional ports but not the scan ports nor the
shift mode, and the crossings and the run record have no entries yet. These
belong to the limits and the configuration, not to the layout.

Passed: lock, size, structure, design, equiv, rtl, grid, lvs, placement,
parasitics, corners, macros, routing, drc, constrained, clocks,
exceptions. Not applicable: rebuilt, frozen, antenna (no rules in the kit),
levels, faults.

The run's ``report.json`` is kept beside the layout, in
``build/route/run1/signoff_report.json``.
