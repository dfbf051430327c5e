set check "model against flat"
set level [expr {[info exists ::env(MODEL_VS_FLAT_LEVEL)] ? $::env(MODEL_VS_FLAT_LEVEL) : "compare"}]
set out_dir [expr {[info exists ::env(MODEL_VS_FLAT_DIR)] ? $::env(MODEL_VS_FLAT_DIR) : "build/model_vs_flat"}]
set tolerance 1.0
set shown 20
set classes {inputs outputs lanes}
set sides {slow max fast min}

proc stop {message} {
  puts "$::check: FAIL: $message"
  exit 1
}

proc need {path} {
  if {![file readable $path]} {
    stop "missing $path"
  }
  return $path
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# slack in ps of one path end, and its end pin
proc slack_ps {end} {
  return [expr {[$end slack] * 1e12}]
}

proc end_name {end} {
  return [get_full_name [$end pin]]
}

# a path from or to a top port counts from the mean register arrival, which flat timing takes over the
# partitions' registers too, about 19 ps earlier at FF, so such paths are left to sign-off's port checks
proc port_path {end} {
  foreach pin [[$end path] pins] {
    if {[dict exists $::data_ports [get_full_name $pin]]} {
      return 1
    }
  }
  return 0
}

# the partition pin where a flat path enters a copy from outside: the net of its first pin inside that
# copy, whose name in the copy is the port's
proc entry_pin {end} {
  set outside 0
  foreach pin [[$end path] pins] {
    set name [get_full_name $pin]
    if {![regexp {^(u_group\d)/} $name -> copy]} {
      set outside 1
    } elseif {$outside} {
      return "$copy/[get_name [get_nets -of_objects $pin]]"
    }
  }
  return ""
}

# compare the dumps of both levels
if {$level eq "compare"} {
  set status 0
  foreach {corner side} $sides {
    foreach {kind} {hier flat} {
      set file [open [need [file join $out_dir ${corner}_$kind.txt]]]
      set count($kind) 0
      foreach line [split [read $file] \n] {
        if {[llength $line] == 3} {
          lassign $line class key slack
          set slacks($corner,$kind,$class,$key) $slack
          incr count($kind)
        }
      }
      close $file
      if {$count($kind) == 0} {
        stop "no path in the $corner $kind dump"
      }
    }
    foreach class $classes {
      set rows {}
      set unmatched {}
      foreach name [array names slacks "$corner,hier,$class,*"] {
        set key [lindex [split $name ,] end]
        if {![info exists slacks($corner,flat,$class,$key)]} {
          lappend unmatched $key
          continue
        }
        lappend rows [list $key $slacks($corner,hier,$class,$key) $slacks($corner,flat,$class,$key)]
      }
      foreach name [array names slacks "$corner,flat,$class,*"] {
        set key [lindex [split $name ,] end]
        if {![info exists slacks($corner,hier,$class,$key)]} {
          lappend unmatched $key
        }
      }
      if {![llength $rows]} {
        stop "no $class path at the $corner corner"
      }

      # worst by flat slack, and every key whose model reads better than flat
      set rows [lsort -real -index 2 $rows]
      set over {}
      foreach row $rows {
        lassign $row key model flat
        if {$model - $flat > $tolerance} {
          lappend over [list $key $model $flat [expr {$model - $flat}]]
        }
      }
      set over [lsort -real -decreasing -index 3 $over]
      puts ""
      puts [format "%s, %s corner, %s: %d pins or endpoints, %d with the model above flat by over %.1f ps" \
        $class $corner [dict get {max setup min hold} $side] [llength $rows] [llength $over] $tolerance]
      puts [format "  %-56s %9s %9s %9s" "pin or endpoint" model flat difference]
      foreach row [lrange $rows 0 [expr {$shown - 1}]] {
        lassign $row key model flat
        puts [format "  %-56s %9.1f %9.1f %9.1f" $key $model $flat [expr {$model - $flat}]]
      }
      if {[llength $over]} {
        puts "  largest differences:"
        foreach row [lrange $over 0 [expr {$shown - 1}]] {
          lassign $row key model flat
          puts [format "  %-56s %9.1f %9.1f %9.1f" $key $model $flat [expr {$model - $flat}]]
        }
      }
      set worst_difference [tcl::mathfunc::max {*}[lmap row $rows {expr {[lindex $row 1] - [lindex $row 2]}}]]
      puts [format "model against flat: %s %s worst model %.1f ps, worst flat %.1f ps, largest difference %+.1f ps" \
        $corner $class [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]] [lindex $rows 0 2] $worst_difference]
      if {[llength $unmatched]} {
        puts "  [llength $unmatched] keys found at one level only: [lrange [lsort $unmatched] 0 9]"
        set status 1
      }
      if {[llength $over]} {
        set status 1
      }
    }
  }
  if {$status} {
    stop "model slack above flat slack, or paths found at one level only"
  }
  puts "$check: PASS"
  exit 0
}

# one level at one corner
set corner [setting CORNER slow]
set side [dict get $sides $corner]
if {$level eq "flat"} {
  set flat_load_only 1
  set check "model against flat (flat timing)"
  source [file join [file dirname [info script]] flat_timing.tcl]
} elseif {$level eq "hier"} {
  set corner_codes {slow SS fast FF}
  set lib_dir [need [file join [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7] lib NLDM]]
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    foreach flavor {LVT SLVT} {
      set libs [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${flavor}_[dict get $corner_codes $corner]_nldm_2*.lib*]]
      read_liberty [need [lindex $libs 0]]
    }
  }
  read_liberty [need $lib_dir/fakeram_256x64.lib]
  read_liberty [need [file join [setting VIEWS_DIR build/cbfc_link_group/views] cbfc_link_group_$corner.lib]]

  # the top alone, the partitions by their model, as sign-off times it
  read_verilog [need [setting TOP_NETLIST build/cbfc_top/5_final.v]]
  link_design cbfc_top
  read_spef [need [setting TOP_SPEF build/cbfc_top/5_final.spef]]
  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
  read_sdc [need constraints/cbfc_top_func.sdc]
} else {
  stop "unknown level $level"
}

set data_ports [dict create]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  dict set data_ports [get_full_name $port] 1
}

# boundary pins of the four copies by class
set copies [get_cells u_group*]
if {[llength $copies] != 4} {
  stop "[llength $copies] partition copies"
}
set inputs {}
set outputs {}
set lanes {}
foreach copy $copies {
  set name [get_full_name $copy]
  foreach pin [get_pins $name/*] {
    set port [get_name $pin]
    if {[string match cell_through_in* $port]} {
      lappend lanes $pin
    } elseif {[string match cell_through_out* $port] || $port eq "core_clk"} {
      continue
    } elseif {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } elseif {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
    }
  }
}
puts "$check: $level, $corner corner, [llength $inputs] inputs, [llength $outputs] outputs, [llength $lanes] lanes"

file mkdir $out_dir
set dump [open [file join $out_dir ${corner}_$level.txt] w]
set many 100000

# top registers to partition inputs: the model's own check at the pin, in flat the worst path that enters by it
if {$level eq "hier"} {
  set ends [sta::find_timing_paths -path_delay $side -to $inputs -group_path_count $many -endpoint_path_count 1]
  foreach end $ends {
    if {[port_path $end]} {
      set ports([end_name $end]) 1
    } else {
      set worst([end_name $end]) [slack_ps $end]
    }
  }
} else {
  set ends [sta::find_timing_paths -path_delay $side -through $inputs -group_path_count $many -endpoint_path_count 1]
  foreach end $ends {
    set key [entry_pin $end]
    if {$key eq ""} {
      continue
    }
    if {[port_path $end]} {
      set ports($key) 1
      continue
    }
    set slack [slack_ps $end]
    if {![info exists worst($key)] || $slack < $worst($key)} {
      set worst($key) $slack
    }
  }
}
set missing 0
set from_ports 0
foreach pin $inputs {
  set key [get_full_name $pin]
  if {![info exists worst($key)] && [info exists ports($key)]} {
    incr from_ports
    continue
  }
  if {![info exists worst($key)]} {
    set ends [sta::find_timing_paths -path_delay $side -through $pin -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] && [port_path [lindex $ends 0]]} {
      incr from_ports
      continue
    } elseif {[llength $ends]} {
      set worst($key) [slack_ps [lindex $ends 0]]
    } else {
      incr missing
      continue
    }
  }
  puts $dump [list inputs $key [format %.2f $worst($key)]]
}
puts "$check: $missing inputs without a timed path, $from_ports timed from top ports only"

# partition outputs to top registers, and the lanes through the partitions, by endpoint
foreach class {outputs lanes} {
  set ends [sta::find_timing_paths -path_delay $side -through [set $class] -group_path_count $many -endpoint_path_count 1]
  set count 0
  foreach end $ends {
    if {![port_path $end]} {
      puts $dump [list $class [end_name $end] [format %.2f [slack_ps $end]]]
      incr count
    }
  }
  puts "$check: $class, $count register endpoints of [llength $ends]"
}
close $dump
puts "$check: $level $corner written"
