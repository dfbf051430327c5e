source flow/common.tcl
read_db $results/$::env(HANDOFF_STAGE).odb
set lef $::env(HANDOFF_LEF)
write_abstract_lef -bloat_occupied_layers $lef

# supply pins on the m9 straps, where the chip's bumps land
# the grid reaches the die edge without pins of its own, so the abstract would give each strap only as a stub
# on the boundary; each supply pin is given here as its net's full m9 straps instead
set pin_layer M9
proc strap_port {net_name layer_name} {
  set rects {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      lappend rects [format "        RECT %.3f %.3f %.3f %.3f ;" [microns [$box xMin]] [microns [$box yMin]] \
        [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  if {![llength $rects]} {
    error "$net_name has no straps on $layer_name"
  }
  return "    PORT\n      LAYER $layer_name ;\n[join $rects \n]\n    END\n"
}

set file [open $lef]
set text [read $file]
close $file
foreach net {VDD VSS} {
  set pattern "(\n  PIN $net\n(?:    \[^\n\]*\n)*?)(    PORT\n.*?)(  END $net\n)"
  if {![regexp $pattern $text]} {
    error "$lef has no pin $net"
  }
  set port [strap_port $net $pin_layer]
  regsub $pattern $text "\\1[string map {& \\& \\ \\\\} $port]\\3" text
  puts "abstract: $net given as [regexp -all {RECT} $port] straps on $pin_layer"
}
set file [open $lef w]
puts -nonewline $file $text
close $file
