# Oahu-MLSE layout settings

set platform /opt/orfs/flow/platforms/asap7
set top oahu_mlse

# Libraries
set site asap7sc7p5t
set vts {LVT RVT SLVT}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL
    SDFH*_ASAP7_75t_R SDFH*_ASAP7_75t_SL}

# Floorplan
set utilization 0.52
set aspect_ratio 3.0
set macro_height 84.0
set south_band 25.0
set core_margin 2.16

# Core outline fixed at RTL freeze, from the frozen netlist at 52%
set core_outline {337.932 112.860}
set macro_halo 2.0
set pin_channel 10.0

# The four macro pairs stand back to back, each macro facing the bay on its
# pin side. A bay is sized by the cell area of the units that work there.
set macro_pairs {
    {frame_buffer 0 frame_buffer 1}
    {frame_buffer 2 context 0}
    {context 1 survivor 0}
    {survivor 1 survivor 2}
}
set bay_units {
    {u_ingress u_regs u_reg_bridge u_core_reset u_reg_reset}
    {u_frame_buffer u_correlator}
    {u_context u_derotator u_acs_array u_scheduler u_soft_demap}
    {u_survivor}
    {u_traceback}
}
set bay_least 16.0

# Pins
set pin_layer M4
set west_pins {clk_core clk_reg core_rst_n reg_rst_n in_* reg_* scan_en scan_mode scan_in*}
set east_pins {out_* scan_out*}

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set top_supply_layer M9

# Taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Scan
set scan_chains 16
# Chain 0 takes the register clock, the others the core clock.
set scan_clock_chains {clk_reg 1 clk_core 15}
set scan_padding 1
set scan_column 2.0
# Synchronizer and reset-synchronizer stages stay plain flops.
set scan_exclude {
    {(^|[./])u_[a-z_]*sync[./]stage[12]}
    {(^|[./])u_(core|reg)_reset[./]}
}

# Placement
set place_density 0.62
