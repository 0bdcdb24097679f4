source flow/corners.tcl
read_db $build/4_cts.odb
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# GLOBAL ROUTE
# The router blocks the top routing layer over any macro that obstructs the
# layer below it, which would keep every signal off M7 over the partitions.
# M8 is therefore given to the router with no capacity, so that M7 is not the
# top layer, and no signal can use M8.
set_global_routing_layer_adjustment M2-M7 $layer_adjustment
set_global_routing_layer_adjustment M8 1.0
set_routing_layers -signal M2-M8 -clock $clock_layers
global_route -allow_congestion -congestion_iterations 20 -verbose \
  -congestion_report_file $build/reports/5_1_grt.congestion.rpt

# REPAIR
estimate_parasitics -global_routing
repair_design
repair_timing -setup -repair_tns 100
global_route -start_incremental
detailed_placement -max_displacement {1000 200}
global_route -end_incremental -congestion_report_file $build/reports/5_1_grt.incremental.rpt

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
set counts {}
set file [open $build/reports/5_1_grt.congestion.rpt]
foreach line [split [read $file] \n] {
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
close $file
set report [open $build/reports/5_1_grt.regions.rpt w]
puts $report [format "%-16s %s" region "congested gcells"]
foreach {name box} $regions {
  puts $report [format "%-16s %6d" $name [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]]
}
close $report
puts [exec cat $build/reports/5_1_grt.regions.rpt]
