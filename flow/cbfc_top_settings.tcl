# floorplan
set region_utilization 65
set place_area_growth 1.2
set row_channel_width 10.8
set column_channel_width 11.664
set max_channel_width 12
set macro_halo {1.08 0.54}
set tap_distance 25

# placement regions by instance name, the rest of the top's cells in the west region
set channel_modules {
  south {u_south_ports.}
  middle {u_distribution.}
  north {u_north_ports.}
  east {u_cell_stage2.}
}

# routing layers
set signal_layers {M2 M7}
set clock_trunk_layers {M6 M7}

# power grid
set strap_layer M5
set strap_width 0.12
set strap_pitch 5.4
set upper_strap_width 0.48
set upper_strap_pitch 12.96

# scan
set scan_chains {16 17 18 19}
set scan_clock_sources {u_axi_clock_gate}

# placement
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* ICG*}
set place_density 0.6
set wns_goal -56
