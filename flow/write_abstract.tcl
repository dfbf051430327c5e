source flow/common.tcl
set view_stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "5_final"}]
read_stage $results/$view_stage.odb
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


# the top's drop analysis puts the current of each supply pin shape at the shape's centre, so a strap given as
# one shape draws all its current in the clock band, where no cell is. each m5 strap is therefore given as
# segments of half the spacing between the top's m8 straps, whose boundaries lie midway between them, so that
# the current is spread along the strap as the cells draw it and every stack from m8 lands inside one segment.
# inside the clock band, which closes m6, the segments give way to one boundary at the band's centre
set top_settings [interp create -safe]
set file [open flow/cbfc_top_settings.tcl]
$top_settings eval [read $file]
close $file
set row_distance [expr {[microns [$die yMax]] + [$top_settings eval {set row_channel_width}]}]
set upper_strap_pitch [$top_settings eval {set upper_strap_pitch}]
interp delete $top_settings
set strap_spacing [expr {$row_distance / round($row_distance / ($upper_strap_pitch / 2))}]
set segment [expr {$strap_spacing / 2}]
set band_centre [expr {[microns [$die yMax]] / 2}]

proc split_rect {line} {
  global segment band_centre band_bottom clock_band_height
  if {![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x0 y0 x1 y1]} {
    error "unparsed pin shape: $line"
  }
  set first [expr {int(ceil(($y0 - $band_centre - $segment / 2) / $segment))}]
  set bounds [list $y0]
  for {set k $first} {1} {incr k} {
    set bound [expr {$band_centre + $segment / 2 + $k * $segment}]
    if {$bound >= $y1 - 0.001} {
      break
    }
    if {$bound > $y0 + 0.001} {
      lappend bounds $bound
    }
  }
  lappend bounds $y1
  # the band closes m6, so no segment may lie inside it: the boundaries there give way to one at its centre
  set band_top [expr {$band_bottom + $clock_band_height}]
  set kept {}
  foreach bound $bounds {
    if {$bound <= $band_bottom + 0.001 || $bound >= $band_top - 0.001 || $bound == $y0 || $bound == $y1} {
      lappend kept $bound
    }
  }
  if {$y0 < $band_centre - 0.001 && $y1 > $band_centre + 0.001} {
    lappend kept $band_centre
  }
  set bounds [lsort -real -unique $kept]
  set rects {}
  foreach low [lrange $bounds 0 end-1] high [lrange $bounds 1 end] {
    if {$low >= $band_bottom - 0.001 && $high <= $band_top + 0.001} {
      error "pin segment $low to $high lies inside the clock band: $line"
    }
    lappend rects [format "%sRECT %s %.3f %s %.3f ;" $indent $x0 $low $x1 $high]
  }
  return $rects
}

set file [open $lef]
set lines [split [read $file] "\n"]
close $file
set out {}
set pin ""
set layer ""
set split 0
foreach line $lines {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
    set pin ""
  } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
    set layer $name
  }
  if {$pin in {VDD VSS} && $layer eq $strap_layer && [regexp {^\s*RECT} $line]} {
    lappend out {*}[split_rect $line]
    incr split
  } else {
    lappend out $line
  }
}
if {$split == 0} {
  error "$lef has no $strap_layer supply pin shapes to split"
}
set file [open $lef w]
puts -nonewline $file [join $out "\n"]
close $file
puts "abstract: $split supply pin shapes on $strap_layer given as segments of [format %.4f $segment] um"
