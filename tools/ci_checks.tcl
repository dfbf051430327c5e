# checks by which the run record of a ci stage ends
if {$::stage eq "floorplan"} {
  check_run -last {power_grid}
} else {
  check_run -last {placement power_grid clocked timed}
}
