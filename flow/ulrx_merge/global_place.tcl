# LANDING BUFFERS
# Each lane's landing buffer is the first register behind its pins, and the
# input budget leaves it about 350 ps. Placed freely, lane 0's buffer sat
# 117 um from its pins, and its inputs missed setup by 170 ps at global route.
# The data and tag registers of the buffers are moved into a band along the
# edge where their lane enters, keeping their order, and held there while the
# rest is placed again, so that the cycle to the write port crosses the block
# instead. The valid, context and clock-gate logic stays free beside the
# arbiter: held in the band too, its pop loop from the arbiter and back
# missed setup by 123 ps. Region fences were tried first, and the global
# placer left the fenced cells where they were.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band [expr {round(14.0 * $dbu)}]
set bank_x [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set bank_x [expr {min($bank_x, [[$inst getBBox] xMin])}]
  }
}
set span_low [expr {[$core xMin] + $dbu}]
set span_high [expr {$bank_x - 4 * $dbu}]
set targets [list \
  0 [list $span_low [expr {[$core yMax] - $band}] $span_high [$core yMax]] \
  1 [list $span_low [$core yMin] $span_high [expr {[$core yMin] + $band}]] \
  2 [list [$core xMin] [expr {[$core yMax] - 64 * $dbu}] [expr {[$core xMin] + $band}] [expr {[$core yMax] - $band}]] \
  3 [list [$core xMin] [expr {[$core yMin] + $band}] [expr {[$core xMin] + $band}] [expr {[$core yMin] + 64 * $dbu}]]]

set held {}
foreach {lane target} $targets {
  set members {}
  foreach inst [$block getInsts] {
    set name [string map [list "\\" ""] [$inst getName]]
    # The status bit feeds the arbiter's requests and the pop, so it stays
    # free beside the arbiter (design review, row R4-2).
    if {[regexp "^g_lane\\\[$lane\\\]\\.u_landing\\.head_tag\\\[4\\\]" $name]} {
      continue
    }
    if {[regexp "^g_lane\\\[$lane\\\]\\.u_landing\\.(head|tail)_(data|tag)\\\[" $name]} {
      lappend members $inst
    }
  }
  set x_values {}
  set y_values {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    lappend x_values $x
    lappend y_values $y
  }
  set x_min [tcl::mathfunc::min {*}$x_values]
  set y_min [tcl::mathfunc::min {*}$y_values]
  set x_range [expr {max([tcl::mathfunc::max {*}$x_values] - $x_min, 1)}]
  set y_range [expr {max([tcl::mathfunc::max {*}$y_values] - $y_min, 1)}]
  lassign $target left bottom right top
  foreach inst $members {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set new_x [expr {round($left + double($x - $x_min) / $x_range * ($right - $left - [$master getWidth]))}]
    set new_y [expr {round($bottom + double($y - $y_min) / $y_range * ($top - $bottom - [$master getHeight]))}]
    $inst setLocation $new_x $new_y
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
  puts [format "landing buffer of lane %d: %d cells moved into x %.1f to %.1f, y %.1f to %.1f" $lane [llength $members] \
    [expr {$left / double($dbu)}] [expr {$right / double($dbu)}] [expr {$bottom / double($dbu)}] [expr {$top / double($dbu)}]]
}

global_placement -timing_driven -routability_driven -density $place_density
foreach inst $held {
  $inst setPlacementStatus PLACED
}
