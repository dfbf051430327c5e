read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# the region boxes would hide the cells
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

# about 1000 pixels across the die
set width [expr {[[[ord::get_db_block] getDieArea] dx] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
save_image -resolution [expr {$width / 1000}] $::env(IMAGE_PNG)
