# LEAF ORDER
# Leaves are taken in a serpentine of bands across the level's longer side, by
# the centre of their flops. Inside a leaf the chain goes to the nearest flop
# not yet taken. Each leaf comes back as one list, so a chain can keep leaves
# whole and change leaf only where it must.
proc nearest_first {members from} {
  set ordered {}
  while {[llength $members]} {
    set best 0
    set shortest inf
    set index 0
    foreach inst $members {
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])}]
      if {$distance < $shortest} {
        set shortest $distance
        set best $index
      }
      incr index
    }
    set inst [lindex $members $best]
    lappend ordered $inst
    set from [$inst getLocation]
    set members [lreplace $members $best $best]
  }
  return $ordered
}

proc leaf_order {leaves band} {
  set die [[ord::get_db_block] getDieArea]
  set along [expr {[$die dx] >= [$die dy] ? 0 : 1}]
  set across [expr {1 - $along}]
  set entries {}
  dict for {leaf members} $leaves {
    set sum {0 0}
    foreach inst $members {
      lassign [$inst getLocation] x y
      set sum [list [expr {[lindex $sum 0] + $x}] [expr {[lindex $sum 1] + $y}]]
    }
    set centre [lmap value $sum {expr {$value / [llength $members]}}]
    set row [expr {[lindex $centre $across] / $band}]
    set key [expr {$row % 2 ? -[lindex $centre $along] : [lindex $centre $along]}]
    lappend entries [list $row $key $members]
  }
  set groups {}
  set from {0 0}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $entries]] {
    set members [nearest_first [lindex $entry 2] $from]
    lappend groups $members
    set from [[lindex $members end] getLocation]
  }
  return $groups
}
