# FENCES
# Detailed placement keeps a cell out of every fence it does not belong to.
# Tree, delay and repair buffers join the fence they overlap most, so that the
# legalizer does not carry them out of the west region or the strips. The tree
# builder puts some leaf buffers across the west fence's east edge, and hold
# buffers of the PHY inputs can stand left of the core, so a cell is first
# moved into the core and then taken with its whole outline. A cell in the
# rowless gap beside a fence joins it too.
proc join_fences {{insts {}}} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set joined 0
  if {![llength $insts]} {
    set insts [$block getInsts]
  }
  foreach inst $insts {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set dx [expr {max(0, [$core xMin] - [$box xMin]) - max(0, [$box xMax] - [$core xMax])}]
    set dy [expr {max(0, [$core yMin] - [$box yMin]) - max(0, [$box yMax] - [$core yMax])}]
    set best NULL
    set largest 0
    set nearest NULL
    set shortest [expr {round($::partition_halo * [$block getDbUnitsPerMicron])}]
    foreach group [$block getGroups] {
      set fence [lindex [[$group getRegion] getBoundaries] 0]
      set width [expr {min([$box xMax] + $dx, [$fence xMax]) - max([$box xMin] + $dx, [$fence xMin])}]
      set height [expr {min([$box yMax] + $dy, [$fence yMax]) - max([$box yMin] + $dy, [$fence yMin])}]
      if {$width > 0 && $height > 0 && $width * $height > $largest} {
        set largest [expr {$width * $height}]
        set best $group
      }
      set gap [expr {max(-$width, -$height, 0)}]
      if {$gap <= $shortest} {
        set shortest $gap
        set nearest $group
      }
    }
    if {$best eq "NULL"} {
      set best $nearest
    }
    if {$best ne "NULL"} {
      $best addInst $inst
      incr joined
    }
  }
  return $joined
}
# Buffers that stand on a partition pin or over a partition are moved out
# across its nearest edge to the halo, within reach of detailed placement.
proc clear_partitions {} {
  set block [ord::get_db_block]
  set halo [expr {round($::partition_halo * [$block getDbUnitsPerMicron])}]
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend partitions [$inst getBBox]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach partition $partitions {
      set box [$inst getBBox]
      if {[$box xMax] <= [$partition xMin] || [$box xMin] >= [$partition xMax]
          || [$box yMax] <= [$partition yMin] || [$box yMin] >= [$partition yMax]} {
        continue
      }
      set moves [list \
        [expr {[$partition xMin] - $halo - [$box xMax]}] 0 \
        [expr {[$partition xMax] + $halo - [$box xMin]}] 0 \
        0 [expr {[$partition yMin] - $halo - [$box yMax]}] \
        0 [expr {[$partition yMax] + $halo - [$box yMin]}]]
      set best {}
      foreach {dx dy} $moves {
        if {$best eq "" || abs($dx) + abs($dy) < abs([lindex $best 0]) + abs([lindex $best 1])} {
          set best [list $dx $dy]
        }
      }
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + [lindex $best 0]}] [expr {$y + [lindex $best 1]}]
      incr moved
    }
  }
  return $moved
}
