read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# cells and blocks only, the grid and the region boxes would hide them
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}
save_image -resolution 0.12 -display_option {Layers/* false} $::env(IMAGE_PNG)
