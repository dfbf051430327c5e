set block [ord::get_db_block]
if {[info procs fix_near] eq ""} {
  source flow/fixed_sites.tcl
}

# each constant input of a block gets a tie cell of its own, fixed beside the pin: one tie cell led along an
# sram's pin edge to some fifty pins reached 270 ps of transition at the far ones
set ties 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    incr ties
    set tie [odb::dbInst_create $block [[$driver getInst] getMaster] macro_tie_$ties]
    set tie_net [odb::dbNet_create $block macro_tie_net_$ties]
    $iterm disconnect
    $iterm connect $tie_net
    [$tie findITerm [[$driver getMTerm] getName]] connect $tie_net
    set box [$iterm getBBox]
    set pin_x [microns [$box xMin]]
    set pin_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set inst_box [$inst getBBox]
    set direction [expr {$pin_x - [microns [$inst_box xMin]] < [microns [$inst_box xMax]] - $pin_x ? -1 : 1}]
    fix_near $tie [expr {$direction < 0 ? [microns [$inst_box xMin]] : [microns [$inst_box xMax]]}] $pin_y $direction
    set_dont_touch [get_cells macro_tie_$ties]
  }
}
global_connect
puts "macro ties: $ties block inputs tied by a cell of their own"
