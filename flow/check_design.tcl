set block [ord::get_db_block]

# every endpoint constrained and every register clocked
check_setup -verbose > $reports/check_setup.rpt
set file [open $reports/check_setup.rpt]
set findings [string trim [read $file]]
close $file
if {$findings ne ""} {
  puts $findings
  error "constraints leave gaps, see $reports/check_setup.rpt"
}

# blocks fixed, inside the core and apart
set core [$block getCoreArea]
set blocks [lsearch -all -inline -not -exact [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] ""]
foreach inst $blocks {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "[$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  foreach other $blocks {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
}

# every supply pin on its net, and each net one grid
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $loose]} {
  error "[llength $loose] supply pins unconnected, such as [lrange $loose 0 4]"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}
