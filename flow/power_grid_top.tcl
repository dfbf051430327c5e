add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# m8 straps with the clock band of each partition between two of them, in both rows
set row_distance [expr {$partition_height + $row_channel_width}]
set half_pitch [expr {$row_distance / round($row_distance / ($upper_strap_pitch / 2))}]
set band_center [expr {$south_y + $partition_height / 2}]
set m8_offset [expr {fmod($band_center - $half_pitch / 2 - $margin_y, $half_pitch)}]

# the stacks from m5 to m8 take at most eight cuts along the m8 strap, since their m6 pads may be at most
# 0.64 um tall
set stack_rows 8

# rails in the region and channels, m5 straps, m8 and m9 over the die
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4}] -snap_to_grid
add_pdn_stripe -grid core -layer M8 -width $upper_strap_width -pitch [expr {2 * $half_pitch}] -offset $m8_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $upper_strap_width -pitch $m9_strap_pitch -offset [expr {$m9_strap_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]
add_pdn_connect -grid core -layers [list $strap_layer M8] -cut_pitch {0.078 0.078} -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# srams, supply pins on m4
define_pdn_grid -name rams -macro -cells fakeram_256x64 -halo $macro_halo
add_pdn_connect -grid rams -layers [list M4 $strap_layer]

# partitions, joined at their m5 straps by stacks from m8
define_pdn_grid -name partitions -macro -cells cbfc_link_group -halo $macro_halo
add_pdn_connect -grid partitions -layers [list $strap_layer M8] -cut_pitch {0.078 0.078} -max_rows $stack_rows

pdngen
