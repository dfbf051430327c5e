# floorplan
set core_utilization 54
set core_aspect_ratio 2.2
set min_core_height 62
set place_area_growth 1.24
set macro_halo {2.16 1.08}
set tap_distance 25
set pin_edge top
set clock_band_height 4.32

# routing layers
set signal_layers {M2 M5}
set clock_trunk_layers {M5 M6}

# power grid
set strap_layer M5
set strap_width 0.12
set strap_pitch 5.4

# scan
set scan_chains {0 1 2 3}
set scan_clock_sources {}

# placement
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* ICG*}
set place_density 0.62
set wns_goal -56
