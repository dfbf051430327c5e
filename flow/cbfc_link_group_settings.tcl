# floorplan
set core_utilization 54
set core_aspect_ratio 2.2
set min_core_height 62
# the top's floorplan, bumps and supply sources are built on this width
set min_core_width 190.512
set place_area_growth 1.24
set macro_halo {2.16 1.08}
set tap_distance 25
set pin_edge top
set clock_band_height 4.32
set through_buffer BUFx24_ASAP7_75t_L
# cell bus repeaters near a third and two thirds of the width, which evens the six spans of a lane at about 68 um
set through_positions {0.323 0.677}

# routing layers
set signal_layers {M2 M5}
set clock_trunk_layers {M5 M6}

# power grid
set strap_layer M5
set strap_width 0.12
set strap_pitch 2.7

# scan
set scan_chains {0 1 2 3}
set scan_clock_sources {}
set scan_loops 0

# placement
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* ICG*}
set place_density 0.62
set wns_goal -56

# clock tree
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 60
set clock_max_slew 30
set tree_macro_pins {fakeregfile_64x64 {rclk wclk}}
set clock_macro_buffer BUFx12f_ASAP7_75t_L
set clock_gate_cell ICGx5_ASAP7_75t_L
set clock_band_fanout 4
set clock_band_buffer BUFx12_ASAP7_75t_L
set hold_margin 12
set through_hold_margin 4

# routing
set route_layer_adjustments {M2 0.3 M3 0.2 M4 0.2 M5 0.2}

# fill
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
