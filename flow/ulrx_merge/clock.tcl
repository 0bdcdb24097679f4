# CLOCK GATE COPIES
# Lane 0's landing registers lie in a band along the north edge, about 110 um
# from their context registers, which the placer keeps beside the page logic
# and the gates' enables. One tree under each gate spanned both groups, and
# its branch to the context registers came 82 ps late at SS (run
# merge-signoff-10). A gate's registers are grouped by place, and a group more
# than clock_gate_split from the largest gets a copy of the gate at its centre.
# The group nearest the gate keeps it. The copies share the gate's enable and
# test enable, and the tree builder then balances them like any other gate.
proc copy_gate {gate sinks x y} {
  global block dbu gate_copies gated_nets
  set gated_net [[$gate findITerm GCLK] getNet]
  incr gate_copies
  set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy$gate_copies]
  foreach pin {CLK ENA SE} {
    set net [[$gate findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$copy findITerm $pin] connect $net
    }
  }
  set copy_net [odb::dbNet_create $block [$gated_net getName]_copy$gate_copies]
  $copy_net setSigType CLOCK
  [$copy findITerm GCLK] connect $copy_net
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  lappend gated_nets [$copy_net getName]
  puts [format "clock gate copy %s: %d registers at %.1f %.1f um" [$copy getName] [llength $sinks] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

set link [expr {round($clock_gate_link * $dbu)}]
set split [expr {round($clock_gate_split * $dbu)}]
set gate_copies 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }

  # Registers within clock_gate_link of a group join it.
  set groups {}
  while {[llength $sinks]} {
    set group [list [lindex $sinks 0]]
    set sinks [lrange $sinks 1 end]
    for {set i 0} {$i < [llength $group]} {incr i} {
      lassign [[lindex $group $i] getAvgXY] - x y
      set rest {}
      foreach iterm $sinks {
        lassign [$iterm getAvgXY] - other_x other_y
        if {abs($other_x - $x) + abs($other_y - $y) <= $link} {
          lappend group $iterm
        } else {
          lappend rest $iterm
        }
      }
      set sinks $rest
    }
    lappend groups $group
  }
  if {[llength $groups] < 2} {
    continue
  }

  set groups [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups]
  set centres {}
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [$iterm getAvgXY] - x y
      incr sum_x $x
      incr sum_y $y
    }
    lappend centres [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
  }
  lassign [lindex $centres 0] main_x main_y
  set sets [list [lindex $groups 0]]
  foreach group [lrange $groups 1 end] centre [lrange $centres 1 end] {
    lassign $centre x y
    if {abs($x - $main_x) + abs($y - $main_y) > $split} {
      lappend sets $group
    } else {
      lset sets 0 [concat [lindex $sets 0] $group]
    }
  }
  if {[llength $sets] < 2} {
    continue
  }

  # The set nearest the gate keeps it.
  lassign [$gate getLocation] gate_x gate_y
  set placed_sets {}
  foreach set_sinks $sets {
    set sum_x 0
    set sum_y 0
    foreach iterm $set_sinks {
      lassign [$iterm getAvgXY] - x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $set_sinks]}]
    set y [expr {$sum_y / [llength $set_sinks]}]
    lappend placed_sets [list [expr {abs($x - $gate_x) + abs($y - $gate_y)}] $x $y $set_sinks]
  }
  set placed_sets [lsort -integer -index 0 $placed_sets]
  foreach entry [lrange $placed_sets 1 end] {
    lassign $entry - x y set_sinks
    copy_gate $gate $set_sinks $x $y
  }
}
puts "clock gate copies: $gate_copies"

# PORT-ENABLED GATES
# The output buffers' gates take their enables from buf_wr_ready and
# desc_ready in the same cycle. One gate over the write port's 130 registers
# stood 171 ps above them at SS, so its enable had that much less time
# (buf_wr_ready +11.2 ps in the merge alone, -29.0 ps at the top, runs
# merge-signoff-13 and top-route-15). Such a gate gets a copy for every
# clock_gate_port_registers of its registers, cut in halves by place along
# the longer side, so that each copy stands one buffer above its registers.
proc halves_by_place {sinks size} {
  if {[llength $sinks] <= $size} {
    return [list $sinks]
  }
  set points {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] - x y
    lappend points [list $x $y $iterm]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 2}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [halves_by_place [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [halves_by_place [lrange $sorted $half end] $size]]
}

set port_gates 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set starts [get_fanin -to [get_pins [$gate getName]/ENA] -startpoints_only -flat]
  set from_port 0
  foreach start $starts {
    if {[$start is_top_level_port] && [get_full_name $start] in $clock_gate_port_enables} {
      set from_port 1
    }
  }
  if {!$from_port} {
    continue
  }
  set sinks {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set parts [halves_by_place $sinks $clock_gate_port_registers]
  incr port_gates
  puts "port-enabled clock gate [$gate getName]: [llength $sinks] registers in [llength $parts] parts"
  if {[llength $parts] < 2} {
    continue
  }

  # The gate itself moves to the centre of the first part.
  set centres {}
  foreach part $parts {
    set sum_x 0
    set sum_y 0
    foreach iterm $part {
      lassign [$iterm getAvgXY] - x y
      incr sum_x $x
      incr sum_y $y
    }
    lappend centres [list [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]]
  }
  $gate setLocation {*}[lindex $centres 0]
  foreach part [lrange $parts 1 end] centre [lrange $centres 1 end] {
    copy_gate $gate $part {*}$centre
  }
}
puts "port-enabled clock gates: $port_gates, clock gate copies in all: $gate_copies"
if {$gate_copies} {
  global_connect
  detailed_placement
}

# TREE
# The tree's nets get no non-default rule. Thirty of the block-ack session
# gates stand within 6 x 12 um beside their enable decode, and with the rule
# on their root nets detailed route kept 68 markers there through seven passes,
# 15 of them on session 39's gated clock (run merge-route-11). The ECO takes
# the rule off every clock net it reroutes for the same reason (merge-eco-4).
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none

# The context-hot registers of lanes 0 and 2 stand apart from the band that
# holds the rest of their gate's registers, and the tree left their leaf
# buffers beside the band, 33 to 70 um away (171.9 ps of clock slew at TT
# against 60 ps, run merge-signoff-4).
source flow/clock_leaves.tcl
puts "clock leaf buffers added: [split_clock_leaves $clock_leaf_reach $clock_leaf_buffer]"

# The gates and the tree's buffers keep four free sites on each side through
# the stage's legalization, so that the session gates' cluster, with 67 tree
# buffers added to it (86% of its area), spreads out. One site each moved two
# cells out of it.
set clock_cells {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] || [string match clkbuf_* [$inst getName]]} {
    lappend clock_cells $inst
  }
}
set_placement_padding -instances [lmap inst $clock_cells {sta::find_instance [$inst getName]}] -left 4 -right 4
puts "clock cells padded: [llength $clock_cells]"
