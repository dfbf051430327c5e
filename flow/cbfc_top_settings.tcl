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
  middle {u_distribution. u_reset.middle_reset u_reset.partition_reset}
  north {u_north_ports.}
  east {u_cell_stage2. u_reset.east_reset u_reset.cell_east_reset}
}

# routing layers
set signal_layers {M2 M7}
set clock_trunk_layers {M6 M7}

# power grid
set strap_layer M5
set strap_width 0.12
set strap_pitch 2.7
set upper_strap_width 1.92
set upper_strap_pitch 12.96
# m9 at half the pitch of m8, so that each 16 um bump pad lands on two or three straps of its net
set m9_strap_pitch 6.48

# scan
set scan_chains {16 17 18 19}
set scan_clock_sources {u_axi_clock_gate}
set scan_loops 1
set scan_port_heights {16 0.167 17 0.53 18 0.833 19 0.22}

# placement
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* ICG*}
set place_density 0.6
set wns_goal -56

# cell bus
set bus_buffer BUFx24_ASAP7_75t_L
set bus_receiver BUFx6f_ASAP7_75t_L
# the region is widened by the strip of cell bus launch buffers east of its srams
set launch_strip_width 3.888
# the srams stand this much further west. with the strip 77% full after the route, the routed ecos' hold
# buffers and sized registers there were legalized up to 50 um away, across the srams (top-eco-39), and with
# 1.08 um nine registers in it still found room for a larger size only 24 to 33 um away (top-eco-45)
set launch_strip_room 2.16

# clock tree
set clock_wire_layer M6
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 60
set clock_max_slew 30
# the root chain has a buffer 24 um from the port, since the port's driving cell left 47.7 ps of transition at a
# buffer 66 um away, over the 45 ps limit on clock transition (top-eco-46), and steps of 78 um from there: with
# three buffers, steps of 109 um read 45.1 ps (top-052)
set clock_root_path {23.888 106.92 101.888 106.92 179.888 106.92 257.888 106.92}
# the taps' chains carry extra buffers where a tap's tree is shallower than the reference's. the row
# counters' gates take one: with two, their registers were the top's latest, 599 ps in flat timing on
# sign-off's parasitics (top-eco-25), against the 595 ps limit on insertion. the west
# region's gates branch off its chain early, since the trees behind them take 50 to 180 ps, the cell bus
# slices' longest, whose registers lie at both ends of the die. each long branch starts with a buffer beside
# the root, so that the root drives short stubs: driving the four 100 um branches itself, it left 78 to 95 ps
# of transition at their far ends. the west chain has a buffer at 86 um, since its 117 um step read 70 ps at
# its end on sign-off's parasitics (top-eco-28), and one at 172 um, since the 112 um step before it read 52.0 ps
# (top-eco-46)
# the gates take twice the smallest drive, and the builder's buffer behind each gate stands beside it: the smallest
# gate read up to 47.9 ps with that buffer 10 um away (top-eco-46), and twice its drive 47.5 ps at 29 um (top-054)
set tree_gate_cell ICGx2_ASAP7_75t_L
set clock_taps {
  west {257.888 106.92 171.888 106.92 86.0 106.92 28.0 106.92 28.0 106.92 28.0 106.92 28.0 106.92 28.0 106.92
    28.0 106.92 28.0 106.92}
  west_cells {28.0 106.92 28.0 106.92 28.0 106.92}
  west_rows {28.0 106.92}
  west_flags {28.0 106.92 28.0 106.92 28.0 106.92 28.0 106.92 28.0 106.92 28.0 106.92 28.0 106.92}
  east {257.888 106.92 358.888 106.92 459.888 106.92 459.888 106.92 459.888 106.92}
  south {257.888 106.92 257.888 5.4 257.888 5.4 257.888 5.4 257.888 5.4 257.888 5.4 257.888 5.4 257.888 5.4 257.888 5.4
    257.888 5.4}
  north {257.888 106.92 257.888 208.4 257.888 208.4 257.888 208.4 257.888 208.4 257.888 208.4 257.888 208.4 257.888 208.4
    257.888 208.4}
  middle {257.888 106.92}
}
set clock_tap_branches {west_cells {west 2} west_rows {west 2} west_flags {west 2}}
set clock_tap_sinks {
  west_cells u_cell_stage1.* ICG*
  west_flags *u_flag_gate* ICG*
  west_rows *u_row_gate* ICG*
  west_rows u_axi_clock_gate.* ICG*
}

# balance after the tree, in steps of one buffer
set clock_balance_reference middle
set clock_balance_buffer BUFx4_ASAP7_75t_L
set clock_balance_step 30
set clock_balance_rounds 5
# the partitions' registers are aimed 25 ps ahead of the top's mean: flat timing derates the partition's own
# tree, which its view leaves out (5% of about 205 ps), and this session reads the top's tree about 15 ps
# later against the partitions' than sign-off's timer does (top-eco-25: partitions 541 to 614 ps, top 523 to
# 599 ps, aimed at the mean)
set clock_partition_lead 25
set tree_macro_pins {fakeram_256x64 {clk}}
set clock_macro_buffer BUFx12f_ASAP7_75t_L
# the srams hang one level above their nearest leaf, and the balance delays them to the reference: at leaf
# depth, the one 33 um from its leaf's driver ended 9 ps after the registers
set clock_macro_levels_up 1
set hold_margin 12

# routing; long straight nets read up to 27 ps more transition on sign-off's parasitics than on the
# router's estimate (runs/023)
set route_slew_margin 20
set route_layer_adjustments {M2 0.3 M3 0.2 M4 0.2 M5 0.2 M6 0.1 M7 0.1}

# fill
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
