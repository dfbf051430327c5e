source flow/common.tcl
read_stage $results/5_final.odb
set views $::env(VIEWS_DIR)

# m1 to m5 closed over the die, m6 left to the top but for the clock band, mirrored copies allowed
set lef $views/$::env(DESIGN).lef
write_abstract_lef -bloat_occupied_layers $lef
set block [ord::get_db_block]
set die [$block getDieArea]
set band_bottom [expr {([microns [$die yMax]] - $clock_band_height) / 2}]
set band [format "    LAYER M6 ;\n      RECT 0 %.3f %.3f %.3f ;" $band_bottom [microns [$die xMax]] [expr {$band_bottom + $clock_band_height}]]
set file [open $lef]
set text [read $file]
close $file
if {[string first "\n  OBS\n" $text] < 0} {
  error "$lef has no obstructions"
}

# the abstract closes m6 over the whole die, since the band's wires and blockages occupy it
regsub -all {\n    LAYER M6 ;\n(     RECT [^\n]*\n)+} $text "\n" text
set text [string map [list "\n  OBS\n" "\n  OBS\n$band\n" "CLASS BLOCK ;\n" "CLASS BLOCK ;\n  SYMMETRY X Y ;\n"] $text]
set file [open $lef w]
puts -nonewline $file $text
close $file

