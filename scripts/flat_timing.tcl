if {![info exists check]} {
  set check "flat timing"
}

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

# corner libraries
set corner [setting CORNER slow]
set corner_codes {slow SS fast FF}
if {![dict exists $corner_codes $corner]} {
  stop "unknown corner $corner"
}
set lib_dir [need [file join [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7] lib NLDM]]
foreach family {AO INVBUF OA SIMPLE SEQ} {
  foreach flavor {LVT SLVT} {
    set libs [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${flavor}_[dict get $corner_codes $corner]_nldm_2*.lib*]]
    read_liberty [need [lindex $libs 0]]
  }
}
read_liberty [need $lib_dir/fakeregfile_64x64.lib]
read_liberty [need $lib_dir/fakeram_256x64.lib]

# both levels, linked at the top
read_verilog [need [setting PARTITION_NETLIST build/cbfc_link_group/5_final.v]]
read_verilog [need [setting TOP_NETLIST build/cbfc_top/5_final.v]]
link_design cbfc_top

# parasitics, the partition's once for each copy
set dry_run [expr {[setting FLAT_DRY_RUN 0] eq "1"}]
if {$dry_run} {
  puts "flat timing: dry run without parasitics, no figure of this run counts"
} else {
  read_spef [need [setting TOP_SPEF build/cbfc_top/5_final.spef]]
  set partition_spef [need [setting PARTITION_SPEF build/cbfc_link_group/5_final.spef]]
  foreach group {0 1 2 3} {
    read_spef -path u_group$group $partition_spef
  }

  # drivers without parasitics, those of nets without loads aside
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> listed partial]} {
    stop "no annotation report"
  }
  set unannotated 0
  foreach line [split $listed "\n"] {
    if {![regexp {^ (\S+)$} $line -> driver]} {
      continue
    }
    set net {}
    foreach name [list $driver [string map {[ \\[ ] \\]} $driver]] {
      set pin [get_pins -quiet $name]
      if {![llength $net] && [llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
      } elseif {![llength $net]} {
        set net [get_nets -quiet $name]
      }
    }
    if {![llength $net] || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      incr unannotated
    }
  }
  puts "flat timing: $unannotated loaded nets without parasitics, $partial partially annotated"
  if {$unannotated > 0 || $partial > 0} {
    stop "nets without parasitics"
  }
}

# functional mode with the grade derates of this corner; a dry run has no clock tree, so its clocks stay ideal
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built [expr {!$dry_run}]
read_sdc [need constraints/cbfc_top_func.sdc]
if {[info exists flat_load_only]} {
  return
}

# worst paths
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "flat timing: %s corner, worst setup %.1f ps, worst hold %.1f ps" $corner $setup $hold]
if {$setup < 0 || $hold < 0} {
  stop "negative slack at the $corner corner"
}
if {$dry_run} {
  puts "flat timing: dry run ends without a verdict"
  exit 2
}
puts "flat timing: PASS"
