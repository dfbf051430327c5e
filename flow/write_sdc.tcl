foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(DESIGN)
read_spef $::env(HANDOFF_SPEF)

# the constraints as sign-off reads them, in one mode at one corner
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc -no_timestamp -digits 6 $::env(HANDOFF_SDC)
puts "sdc: $::env(SDC_FILE) at $::env(CORNER) to [file tail $::env(HANDOFF_SDC)]"
