source flow/corners.tcl
read_db $build/4_cts.odb
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TXRD WIRES
# With M7 open over the partitions the router also takes other nets there, and
# then finds no horizontal track for their steps to the partitions' pins. The
# wires between the stations are therefore taken off their pins while the rest
# is routed with M7 as the top layer, which the router closes over the
# partitions, and they get straight M7 guides of their own afterwards. The
# station cells stay where they are meanwhile.
set txrd_pins {}
foreach net [$block getNets] {
  if {![string match txrd_middle* [$net getName]]} {
    continue
  }
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    [$iterm getInst] setPlacementStatus FIRM
    lappend txrd_pins $iterm $net
    $iterm disconnect
  }
}
puts "txrd pins taken off: [expr {[llength $txrd_pins] / 2}]"

# PARTITION EDGES
# An M5 wire on the last track beside a partition's west or east edge puts its
# via's M4 pad 0.06 um from the partition's M4 obstruction, under the spacing
# rule. The router left such a marker at x 38.15 um, the lanes' west edge, in
# four builds (top-route-7, top-route-15, top-route-17 and top-route-18), and
# rerouting the net put it back. That track is blocked on M5, where these
# edges have no pins.
set m5 [[ord::get_db_tech] findLayer M5]
set edge_strip [expr {round(0.06 * $dbu)}]
set edge_blocks 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach x [list [expr {[$box xMin] - $edge_strip}] [$box xMax]] {
    odb::dbObstruction_create $block $m5 $x [$box yMin] [expr {$x + $edge_strip}] [$box yMax]
    incr edge_blocks
  }
}
puts "M5 blocks beside partition edges: $edge_blocks"

# GLOBAL ROUTE
# No M7 tracks are set aside for the txrd bus: a region adjustment on M7
# wraps the capacity of every g-cell that a strap or a partition already
# closes round to 65,534 (GRT-0114), and the other nets use little M7.
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -verbose -congestion_report_file $build/reports/5_1_grt.congestion.rpt

# REPAIR
estimate_parasitics -global_routing
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement -max_displacement {1000 200}
global_route -end_incremental -congestion_report_file $build/reports/5_1_grt.incremental.rpt

foreach {iterm net} $txrd_pins {
  $iterm connect $net
  [$iterm getInst] setPlacementStatus PLACED
}
set_dont_touch [get_nets txrd_middle*]

# TXRD GUIDES
# Each wire gets a straight M7 guide over its two station cells, one step
# wider on each side, and the layers below it only in the rows of its pins.
# The step is the width of one of the router's own pin guides.
set tech [[ord::get_db] getTech]
set gcell 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    if {[$guide isConnectedToTerm]} {
      set gcell [[$guide getBox] dx]
      break
    }
  }
  if {$gcell} {
    break
  }
}
set stack {}
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  lappend stack [$tech findLayer $name]
}
set txrd_nets [lsort -unique [dict values $txrd_pins]]
foreach net $txrd_nets {
  set xs {}
  set rows {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] - x y
    lappend xs $x
    lappend rows [expr {int($y / $gcell) * $gcell}]
  }
  set x0 [expr {(int([tcl::mathfunc::min {*}$xs] / $gcell) - 1) * $gcell}]
  set x1 [expr {(int([tcl::mathfunc::max {*}$xs] / $gcell) + 2) * $gcell}]
  foreach row $rows {
    for {set index 0} {$index < 6} {incr index} {
      set guide [odb::dbGuide_create $net [lindex $stack $index] [lindex $stack [expr {$index + 1}]] \
        [odb::new_Rect $x0 $row $x1 [expr {$row + $gcell}]] 0]
      if {$index == 0} {
        $guide setIsConnectedToTerm 1
      }
    }
  }
  set m7 [lindex $stack 6]
  odb::dbGuide_create $net $m7 $m7 [odb::new_Rect $x0 [tcl::mathfunc::min {*}$rows] $x1 \
    [expr {[tcl::mathfunc::max {*}$rows] + $gcell}]] 0
}
puts "txrd guides on [llength $txrd_nets] wires, in steps of [expr {$gcell / double($dbu)}] um"

check_antennas -report_file $build/reports/5_1_grt.antenna.rpt

estimate_parasitics -global_routing
set stage 5_1_grt
source flow/report.tcl
report_corners 5_1_grt
write_db $build/5_1_grt.odb

# OVERFLOW BY REGION
# Each congested gcell of the router's report is counted in the region that
# holds its centre. The regions follow from the partitions' placed outlines.
proc outline {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lassign [outline u_lane0] a_west lane0_south a_east north_edge
lassign [outline u_lane1] - south_edge - lane1_north
lassign [outline u_lane2] b_west - b_east -
lassign [outline u_merge] merge_west - merge_east -
set die [$block getDieArea]
set regions [list \
  west [list 0 0 $a_west [$die yMax]] \
  north [list $a_west $north_edge [$die xMax] [$die yMax]] \
  south [list $a_west 0 [$die xMax] $south_edge] \
  channel_ab [list $a_east $south_edge $b_west $north_edge] \
  channel_bm [list $b_east $south_edge $merge_west $north_edge] \
  mid [list $a_west $lane1_north $b_east $lane0_south] \
  east [list $merge_east 0 [$die xMax] [$die yMax]] \
  over_partitions [list 0 0 [$die xMax] [$die yMax]]]
# The router writes no report when nothing is congested.
set counts {}
set lines {}
if {[file exists $build/reports/5_1_grt.congestion.rpt]} {
  set file [open $build/reports/5_1_grt.congestion.rpt]
  set lines [split [read $file] \n]
  close $file
}
foreach line $lines {
  if {![regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> x0 y0 x1 y1]} {
    continue
  }
  set x [expr {($x0 + $x1) / 2 * $dbu}]
  set y [expr {($y0 + $y1) / 2 * $dbu}]
  foreach {name box} $regions {
    lassign $box left bottom right top
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      dict incr counts $name
      break
    }
  }
}
set report [open $build/reports/5_1_grt.regions.rpt w]
puts $report [format "%-16s %s" region "congested gcells"]
foreach {name box} $regions {
  puts $report [format "%-16s %6d" $name [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]]
}
close $report
puts [exec cat $build/reports/5_1_grt.regions.rpt]
