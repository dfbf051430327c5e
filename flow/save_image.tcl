read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

set block [ord::get_db_block]

# highlight groups: 1 yellow, 2 cyan, 3 magenta, 4 red, 5 dark green, 6 purple, 7 blue
set region_groups {north 1 south 1 middle 3 west 5 east 6 column 6}
set partition_group 2
set sram_group 4
set lane_group 7

# cells take the colour of their region, and the region boxes themselves would hide them
set region_boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend region_boxes [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  odb::dbRegion_destroy $region
}

set inst_groups {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[string match fake* [$master getName]]} {
      lappend inst_groups [$inst getName] $sram_group
    } else {
      lappend inst_groups [$inst getName] $partition_group
    }
    continue
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach region $region_boxes {
    lassign $region name x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 && [dict exists $region_groups $name]} {
      lappend inst_groups [$inst getName] [dict get $region_groups $name]
      break
    }
  }
}

# only every eighth cell bus lane is drawn, because all of them together cover the partitions
set lane_nets {}
foreach net [$block getNets] {
  set terms [concat [lmap iterm [$net getITerms] {[$iterm getMTerm] getName}] \
    [lmap bterm [$net getBTerms] {$bterm getName}]]
  foreach term $terms {
    if {[regexp {^cell_through_(in|out)\[(\d+)\]$} $term -> direction bit]} {
      if {$bit % 8 == 0} {
        lappend lane_nets [$net getName]
      }
      break
    }
  }
}
puts "image: [expr {[llength $inst_groups] / 2}] instances and [llength $lane_nets] lane nets highlighted"

# highlights exist only in the viewer, so the drawing runs inside it
set image_png [file normalize $::env(IMAGE_PNG)]
set width [expr {[[$block getDieArea] dx] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
gui::show {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Clock" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible false
  gui::set_display_controls "Blockages/*" visible false

  foreach {name group} $inst_groups {
    gui::highlight_inst $name $group
  }
  foreach net $lane_nets {
    gui::highlight_net $net $lane_group
  }

  # about 1000 pixels across the die
  save_image -resolution [expr {$width / 1000}] $image_png
} false
