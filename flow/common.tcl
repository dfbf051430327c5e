source flow/$::env(DESIGN)_settings.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports
set_thread_count $::env(NUM_THREADS)

# one corner, or several under CORNERS, each with its macros' views
proc read_libraries {} {
  set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $::env(CORNER)}]
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set name [string toupper $corner]
    foreach lib [concat $::env(${name}_LIB_FILES) $::env(${name}_MACRO_LIB_FILES)] {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
  set_dont_use $::dont_use_cells
}

proc read_netlist {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_libraries
  read_verilog $::results/synth.v
  link_design $::env(DESIGN)
  read_sdc $::env(SDC_FILE)
}

proc read_stage {odb} {
  read_libraries
  read_db $odb
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([1-3])_(ASAP7_75t_\w+)$} $master_name -> drive flavor]} {
    return SDFHx${drive}_$flavor
  }
  if {[regexp {^DFFLQNx([1-3])_(ASAP7_75t_\w+)$} $master_name -> drive flavor]} {
    return SDFLx${drive}_$flavor
  }
  return ""
}

# cell area with registers as their scan twins, and block area by master
proc netlist_areas {} {
  set db [ord::get_db]
  set areas [dict create cells 0.0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set twin_name [scan_twin [$master getName]]
    if {$twin_name ne ""} {
      set master [$db findMaster $twin_name]
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set key [expr {[$master isBlock] ? [$master getName] : "cells"}]
    if {![dict exists $areas $key]} {
      dict set areas $key 0.0
    }
    dict set areas $key [expr {[dict get $areas $key] + $area}]
  }
  return $areas
}

# blocks of one master, sorted by instance name
proc find_blocks {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap item [lsort -index 0 $found] {lindex $item 1}]
}

# a block at its lower left corner, whatever the orientation
proc place_block {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation [dbu $x] [dbu $y]
  set box [$inst getBBox]
  $inst setLocation [expr {2 * [dbu $x] - [$box xMin]}] [expr {2 * [dbu $y] - [$box yMin]}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%s at %.3f %.3f %s" [$inst getName] [microns [$box xMin]] [microns [$box yMin]] $orientation]
}

# cells that repairs added join the nearest region, so that legalizing keeps them near where they were put
proc join_regions {} {
  set block [ord::get_db_block]
  set regions [$block getRegions]
  if {![llength $regions]} {
    return
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getRegion] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    lassign [$inst getLocation] x y
    set nearest ""
    foreach region $regions {
      foreach box [$region getBoundaries] {
        set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
        set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
        set distance [expr {$dx + $dy}]
        if {$nearest eq "" || $distance < $best} {
          set nearest $region
          set best $distance
        }
      }
    }
    $nearest addInst $inst
    incr joined
  }
  puts "regions: $joined cells joined"
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc run_hook {name} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    source $::env($name)
  }
}
