# TXRD COLUMN STRAPS
# Without M7 straps over the txrd pins, lanes 0 and 1 and the stations would
# draw their current along M6 from the column's edges. Narrow VDD and VSS
# straps take the two free tracks beside every second bit instead, and drop to
# every M6 strap and rise to every M8 strap that they cross, through single-cut
# vias spaced for the V6 and V7 rules.
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]
set via_down [$tech findVia VIA67]
set via_up [$tech findVia VIA78]
set track [expr {round(0.064 * $dbu)}]
set half_width [expr {round(0.016 * $dbu)}]
set core [$block getCoreArea]
set straps {}
foreach bterm [$block getBTerms] {
  if {[regexp {^txrd_in\[(\d+)\]$} [$bterm getName] -> bit] && $bit % $txrd_strap_bits == 0} {
    set centre [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2}]
    lappend straps VDD [expr {$centre + $track}] VSS [expr {$centre + 2 * $track}]
  }
}
proc cut_rows {low high pitch} {
  set rows {}
  set count [expr {max(1, ($high - $low) / $pitch)}]
  set first [expr {($low + $high) / 2 - ($count - 1) * $pitch / 2}]
  for {set row 0} {$row < $count} {incr row} {
    lappend rows [expr {$first + $row * $pitch}]
  }
  return $rows
}
# The partitions' M6 straps are their supply pins.
set targets {VDD {} VSS {}}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] in {M6 M8}} {
        dict lappend targets $net [list [[$wire getTechLayer] getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  foreach iterm [[$block findNet $net] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ni $partitions} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer box
      if {[$layer getName] eq "M6"} {
        dict lappend targets $net [list M6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set cut_pitch [expr {round(0.080 * $dbu)}]
set vias 0
foreach {net x} $straps {
  set swire [lindex [[$block findNet $net] getSWires] 0]
  odb::dbSBox_create $swire $m7 [expr {$x - $half_width}] [$core yMin] [expr {$x + $half_width}] [$core yMax] STRIPE
  foreach target [dict get $targets $net] {
    lassign $target layer x_min y_min x_max y_max
    if {$x_min > $x - $half_width || $x_max < $x + $half_width || $y_min < [$core yMin] || $y_max > [$core yMax]} {
      continue
    }
    set via [expr {$layer eq "M6" ? $via_down : $via_up}]
    foreach y [cut_rows $y_min $y_max $cut_pitch] {
      odb::dbSBox_create $swire $via $x $y STRIPE
      incr vias
    }
  }
}
puts "txrd column: [expr {[llength $straps] / 2}] M7 straps, $vias vias"
