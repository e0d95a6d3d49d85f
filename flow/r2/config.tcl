# Oahu-MLSE power re-spin layout settings, over those of the frozen flow

source [file join [file dirname [file normalize [info script]]] .. config.tcl]

# Outline, pins and pin order of release 1.2
set outline_def $::env(FLOW_OUTLINE)

# Scan
# The updated kit has no SDFHx1, so every flop takes a whole-drive twin of
# at least x2, and no padding site is kept.
set scan_twins {DFFHQNx1 SDFHx2 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_padding 0
set chain_spread 0.05

# Clock trees
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set root_buffer BUFx16f_ASAP7_75t_L
set leaf_buffer BUFx4_ASAP7_75t_L

# SRAM clocks
# Each macro's gate takes its clock this many buffer levels above the
# leaves of the register tree.
set sram_clock_level 1

# Spare groups
# The database keeps the netlist's brackets escaped in instance names.
set spare_pattern {^u_spare\\?\[([0-9]+)\\?\]\.}
set spare_tie_pattern {^u_spare_tie_([0-9]+)_}
set spare_regions 8

# Clock gates of flop banks stay within this distance of their flops' centre
set gate_reach 8.0

# Repair margins (ps)
# Setup repair aims past 0 to keep the sign-off goal of +30 ps at SS.
set setup_margin 40
set hold_margin 15
# The SRAMs' input hold paths lost up to 17 ps from the routed estimate to
# extraction, so while hold is repaired their clock pins take 15 ps of hold
# uncertainty over the constraints' 8 ps.
set macro_hold_uncertainty 23

# Routing
# The global router holds back a quarter of M2 and M3 for the detailed
# router's pin access and vias, as the frozen flow does on every layer, and
# a tenth of M4 to M7. The south band and the corners of the context macros
# carry all east-west traffic between the bays. A quarter on the upper
# layers left one or two gcell edges there over capacity, and 15% left 68
# once the scheduler kept set-aside frames.
set layer_adjustments {M2-M3 0.25 M4-M7 0.10}
