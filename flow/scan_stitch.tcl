set block [ord::get_db_block]

# clock domain of a register: the port or generating gate behind its clock pin
proc clock_domain {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    foreach source $::scan_clock_sources {
      if {[string match "${source}*" [$inst getName]]} {
        return $source
      }
    }
    set input ""
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        break
      }
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "[[$iterm getInst] getName]: clock source not found"
}

# scan registers by domain and edge
set domains {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^SDF([HL])x} $master_name -> edge]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend domains "[clock_domain [$inst findITerm CLK]] $edge" [list $inst $x $y]
}

# chains shared out to domains by register count, at least one each
set total 0
dict for {domain registers} $domains {
  incr total [llength $registers]
}
set chains_left $scan_chains
set domain_names [lsort [dict keys $domains]]
if {[llength $domain_names] > [llength $scan_chains]} {
  error "[llength $domain_names] clock domains for [llength $scan_chains] chains"
}
set shares {}
foreach domain $domain_names {
  set count [llength [dict get $domains $domain]]
  set domains_after [expr {[llength $domain_names] - [llength $shares] - 1}]
  set share [expr {max(1, round(double($count) / $total * [llength $scan_chains]))}]
  set share [expr {min($share, [llength $chains_left] - $domains_after)}]
  if {$domains_after == 0} {
    set share [llength $chains_left]
  }
  dict set shares $domain [lrange $chains_left 0 [expr {$share - 1}]]
  set chains_left [lrange $chains_left $share end]
}

# net of a scan port bit, with the constant that drove it removed
proc scan_port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master_name [[$driver getMaster] getName]
    if {[string match BUF* $master_name]} {
      set tie_net [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      foreach tie_iterm [$tie_net getITerms] {
        set tie [$tie_iterm getInst]
        if {[string match TIE* [[$tie getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
          odb::dbInst_destroy $tie
        }
      }
    } elseif {[string match TIE* $master_name]} {
      odb::dbInst_destroy $driver
    } else {
      error "$name is driven by [$driver getName] ($master_name)"
    }
  }
  return $net
}

# registers from west to east, snaking down and up in columns
set column_width 2.0
proc snake {registers} {
  set ordered {}
  foreach register $registers {
    lassign $register inst x y
    set column [expr {int([microns $x] / $::column_width)}]
    set key [expr {$column % 2 ? $y : -$y}]
    lappend ordered [list $inst $column $key]
  }
  set ordered [lsort -integer -index 2 $ordered]
  return [lsort -integer -index 1 $ordered]
}

proc port_y {name} {
  set box [[$::block findBTerm $name] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# chains in bands from west to east; with scan loops, in stripes from south to north in the order of their
# ports, each going east along the lower half of its stripe and back along the upper half, so that both ends
# lie beside the ports on the west edge
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach domain $domain_names {
  set chains [dict get $shares $domain]
  set registers [lsort -integer -index 1 [dict get $domains $domain]]
  if {$scan_loops} {
    set chains [lsort -command {apply {{a b} {expr {[port_y "scan_in\[$a\]"] - [port_y "scan_in\[$b\]"]}}}} $chains]
    set registers [lsort -integer -index 2 $registers]
  }
  set per_chain [expr {int(ceil(double([llength $registers]) / [llength $chains]))}]
  foreach chain $chains {
    set band [lrange $registers 0 [expr {$per_chain - 1}]]
    set registers [lrange $registers $per_chain end]
    if {$scan_loops} {
      set half [expr {[llength $band] / 2}]
      set ordered [concat [snake [lrange $band 0 [expr {$half - 1}]]] [lreverse [snake [lrange $band $half end]]]]
    } else {
      set ordered [snake $band]
    }

    # start at the end nearer the scan input pin
    set pin_box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    set distances {}
    foreach register [list [lindex $ordered 0] [lindex $ordered end]] {
      lassign [[lindex $register 0] getLocation] x y
      lappend distances [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
    }
    if {[lindex $distances 1] < [lindex $distances 0]} {
      set ordered [lreverse $ordered]
    }

    set previous [scan_port_net "scan_in\[$chain\]"]
    foreach register $ordered {
      set inst [lindex $register 0]
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_[$inst getName]"]
        $output connect $previous
      }
    }
    set out_net [scan_port_net "scan_out\[$chain\]"]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    set pin_box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [dbu 1.0])}] \
      [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [dbu 1.0])}]
    $buffer setPlacementStatus PLACED
    puts "scan chain $chain: [llength $ordered] registers of $domain"
  }
}
join_regions
global_connect
