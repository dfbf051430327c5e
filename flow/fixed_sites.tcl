set block [ord::get_db_block]

# free sites for cells that are fixed by hand after global placement: each row less fixed cells, and blocks
# with their halos
lassign $macro_halo halo_x halo_y
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isFixed] && ![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set grow_x [expr {[[$inst getMaster] isBlock] ? [dbu $halo_x] : 0}]
  set grow_y [expr {[[$inst getMaster] isBlock] ? [dbu $halo_y] : 0}]
  dict for {y spans} $row_spans {
    if {$y + [dbu 0.27] > [$box yMin] - $grow_y && $y < [$box yMax] + $grow_y} {
      dict lappend taken $y [list [expr {[$box xMin] - $grow_x}] [expr {[$box xMax] + $grow_x}]]
    }
  }
}
set site [dbu 0.054]

# the nearest free site to x in the row under y, searching away from the edge given by direction
# (-1 westwards from x, 1 eastwards), then the rows above and below
proc fix_near {inst x y direction} {
  global row_spans taken site
  set width [[$inst getMaster] getWidth]
  set target_y [dbu $y]
  set rows [lsort -integer [dict keys $row_spans]]
  set ordered [lsort -integer -command [list apply {{t a b} {expr {abs($a - $t) - abs($b - $t)}}} [expr {$target_y - [dbu 0.135]}]] $rows]
  foreach row_y [lrange $ordered 0 20] {
    foreach span [dict get $row_spans $row_y] {
      lassign $span x0 x1 orient
      set start [expr {$direction < 0 ? [dbu $x] - $width : [dbu $x]}]
      set start [expr {$x0 + round(($start - $x0) / double($site)) * $site}]
      for {set step 0} {$step < 60} {incr step} {
        set left [expr {$start + $direction * $step * $site}]
        if {$left < $x0 || $left + $width > $x1} {
          continue
        }
        set clear 1
        if {[dict exists $taken $row_y]} {
          foreach used [dict get $taken $row_y] {
            lassign $used u0 u1
            if {$left < $u1 && $left + $width > $u0} {
              set clear 0
              break
            }
          }
        }
        if {$clear} {
          $inst setOrient $orient
          $inst setLocation $left $row_y
          $inst setPlacementStatus FIRM
          dict lappend taken $row_y [list $left [expr {$left + $width}]]
          return
        }
      }
    }
  }
  error "cell bus: no free site near $x $y for [$inst getName]"
}

