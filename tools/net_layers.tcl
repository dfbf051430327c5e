# the router's own layer range per net holds the clock trunk to its layers more firmly than
# set_routing_layers -clock, which it treats as a preference
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      lappend trunk_nets [$net getName]
      break
    }
  }
}
set_net_routing -layers [join $::clock_trunk_layers -] [get_nets $trunk_nets]
puts "clock trunk: [llength $trunk_nets] nets held to [join $::clock_trunk_layers -]"
