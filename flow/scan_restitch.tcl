set flops {}
set leaves {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
}

# LEAF ORDER
# Leaves are taken in a serpentine of bands across the block's longer side, by
# the centre of their flops.
set die [$block getDieArea]
set along [expr {[$die dx] >= [$die dy] ? 0 : 1}]
set across [expr {1 - $along}]
set band [expr {round($scan_band * $dbu)}]
set ordered_leaves {}
dict for {leaf members} $leaves {
  set sum {0 0}
  foreach inst $members {
    lassign [$inst getLocation] x y
    set sum [list [expr {[lindex $sum 0] + $x}] [expr {[lindex $sum 1] + $y}]]
  }
  set centre [lmap value $sum {expr {$value / [llength $members]}}]
  set row [expr {[lindex $centre $across] / $band}]
  set key [expr {$row % 2 ? -[lindex $centre $along] : [lindex $centre $along]}]
  lappend ordered_leaves [list $row $key $leaf]
}
set ordered_leaves [lsort -integer -index 0 [lsort -integer -index 1 $ordered_leaves]]

# FLOP ORDER
# Inside a leaf the chain goes to the nearest flop not yet taken. Leaves are
# kept whole, so a chain changes leaf only where it must.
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

set chain_length [expr {int(ceil([llength $flops] / double($scan_chains)))}]
set chains {}
set chain 0
set count 0
set from {0 0}
foreach entry $ordered_leaves {
  if {$count >= ($chain + 1) * $chain_length && $chain < $scan_chains - 1} {
    incr chain
  }
  set members [nearest_first [dict get $leaves [lindex $entry 2]] $from]
  dict lappend chains $chain {*}$members
  set from [[lindex $members end] getLocation]
  incr count [llength $members]
}

# RECONNECT
foreach flop $flops {
  [[lindex $flop 2] findITerm SI] disconnect
}
set chain_report [open $build/reports/scan_chains.rpt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set leaf_changes 0
  set last_leaf ""
  foreach inst [dict get $chains $chain] {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan]
      [$inst findITerm QN] connect $previous
    }
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$leaf ne $last_leaf} {
      incr leaf_changes
      set last_leaf $leaf
    }
    puts $chain_report "$chain [$inst getName]"
  }
  set buffer [$block findInst scan_out${chain}_buffer]
  set input [$buffer findITerm [lindex $min_buffer 1]]
  $input disconnect
  $input connect $previous
  puts "scan chain $chain: [llength [dict get $chains $chain]] flops on $leaf_changes leaves"
}
close $chain_report

source flow/scan_check.tcl
