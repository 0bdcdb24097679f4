source flow/load.tcl
foreach partition $partitions {
  read_lef [partition_view $partition lef]
  read_liberty [partition_view $partition $corner]
}
read_db $build/2_floorplan.odb
source flow/timing.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# GLOBAL PLACEMENT
global_placement -routability_driven -density $place_density

# PORT BUFFERS
# Each port buffer goes to the core edge right beside its pin, and detailed
# placement then lines them up.
set core [$block getCoreArea]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] != 1} {
    continue
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  incr port_buffers
}
puts "port buffers moved beside their pins: $port_buffers"

# REPAIR
# The partitions' views give their pins no slew limit, so the kit's limit is
# set on the whole design, and long nets into the partitions are held to it.
set_max_transition 320 [current_design]

# The txrd wires between the stations cross lanes 0 and 1 on M7, where no row
# can take a repeater. Each is driven by a strong inverter in the north station
# and ends on a buffer beside its south flop. The south station is clocked 75 ps
# after the north one, and the buffer and its own net take the hold repair that
# the held wire cannot.
# INVx13 is the kit's largest inverter. With INVx8 the longest wires ended at
# 322.2 ps against the 320 ps limit (txrd_arrival_5/A, run top-signoff-4), and
# INVx13 gives 309.8 ps on the routes of run top-route-6. Its larger input slows
# the station flop by more than it speeds the wire, so hold between the
# stations gains 4 to 7 ps.
set strong_inverter [[ord::get_db] findMaster INVx13_ASAP7_75t_L]
set hold_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach net [$block getNets] {
  if {![regexp {^txrd_middle\\?\[(\d+)\\?\]$} [$net getName] -> bit]} {
    continue
  }
  [[$net getFirstOutput] getInst] swapMaster $strong_inverter
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set flop [$iterm getInst]
      set buffer [odb::dbInst_create $block $hold_buffer txrd_arrival_$bit]
      # A Verilog netlist cannot hold a net and a cell of one name.
      set arrival [odb::dbNet_create $block txrd_arrival_net_$bit]
      $iterm disconnect
      $iterm connect $arrival
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $arrival
      $buffer setLocation {*}[$flop getLocation]
      $buffer setPlacementStatus PLACED
      [$flop getGroup] addInst $buffer
    }
  }
}
set_dont_touch [get_nets txrd_middle*]

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0

# LANE 0 AND 1 BUSES
# Their repeaters are fenced into the strips over column B, which the buses
# follow to the merge: lane 0 to the north and lane 1 to the south.
proc bus_cells {lane} {
  set block [ord::get_db_block]
  set nets {}
  foreach iterm [[$block findInst $lane] getITerms] {
    if {[string match out_* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set cells {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [dict exists $cells $inst]} {
        continue
      }
      dict set cells $inst 1
      foreach other [$inst getITerms] {
        if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  return [dict keys $cells]
}
proc bus_fence {name lane y_low y_high} {
  set block [ord::get_db_block]
  set column [[$block findInst u_lane2] getBBox]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$column xMin] $y_low [$column xMax] $y_high
  set group [odb::dbGroup_create $region $name]
  set cells [bus_cells $lane]
  foreach inst $cells {
    $group addInst $inst
  }
  puts "fence $name: [llength $cells] cells"
}
set halo [expr {round($partition_halo * $dbu)}]
bus_fence lane0_bus u_lane0 [expr {[[[$block findInst u_lane2] getBBox] yMax] + $halo}] [$core yMax]
bus_fence lane1_bus u_lane1 [$core yMin] [expr {[[[$block findInst u_lane3] getBBox] yMin] - $halo}]

# REPAIR BUFFERS IN FENCES
# Buffers that repair adds join no fence, and detailed placement keeps every
# cell out of a fence that it does not belong to. Those that repair puts
# inside a fence join it.
set joined 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach group [$block getGroups] {
    set box [lindex [[$group getRegion] getBoundaries] 0]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      $group addInst $inst
      incr joined
      break
    }
  }
}
puts "repair cells joined to fences: $joined"

# DETAILED PLACEMENT
# Repair puts some buffers of long nets over the partitions, up to half a
# lane's height from the nearest row, which is further than the default reach.
detailed_placement -max_displacement {1000 200}
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
set stage 3_place
source flow/report.tcl
write_db $build/3_place.odb
write_def $build/3_place.def

# BOUNDARY PATHS
# Crossbar to lane inputs, lane buses into the merge and their credits, the
# register bus, and the top's own paths between its registers
set report [open $build/reports/3_place.boundary.rpt w]
foreach {title to} {
  "CROSSBAR TO LANES" {u_lane*/in_*}
  "LANES TO MERGE" {u_merge/lane*}
  "MERGE TO LANE CREDITS" {u_lane*/out_credit}
  "REGISTER BUS" {u_lane*/reg_* u_merge/reg_*}
  "RESETS" {u_lane*/rst_n u_merge/rst_n}
} {
  tee -quiet -variable paths [list report_checks -path_delay max -to [get_pins $to] -group_path_count 2 \
    -format full_clock_expanded -digits 1]
  puts $report "$title\n$paths"
}
tee -quiet -variable paths [list report_checks -path_delay max -from [all_registers -clock_pins] \
  -to [all_registers -data_pins] -group_path_count 3 -format full_clock_expanded -digits 1]
puts $report "TOP REGISTERS\n$paths"
close $report

# TOP ROW UTILIZATION
# Cells and taps over the rows of each region. The regions follow from the
# partitions' placed outlines.
proc outline {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lassign [outline u_lane0] a_west lane0_south a_east north_edge
lassign [outline u_lane1] - south_edge - lane1_north
lassign [outline u_lane2] b_west - b_east -
lassign [outline u_merge] merge_west - merge_east -
set regions [list \
  west [list [$core xMin] [$core yMin] $a_west [$core yMax]] \
  north [list $a_west $north_edge $merge_east [$core yMax]] \
  south [list $a_west [$core yMin] $merge_east $south_edge] \
  channel_ab [list $a_east $south_edge $b_west $north_edge] \
  channel_bm [list $b_east $south_edge $merge_west $north_edge] \
  mid [list $a_west $lane1_north $b_east $lane0_south] \
  east [list $merge_east [$core yMin] [$core xMax] [$core yMax]]]
proc overlap {box x_low y_low x_high y_high} {
  lassign $box left bottom right top
  set width [expr {min($right, $x_high) - max($left, $x_low)}]
  set height [expr {min($top, $y_high) - max($bottom, $y_low)}]
  return [expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}]
}
set report [open $build/reports/3_place.regions.rpt w]
puts $report [format "%-12s %10s %10s %8s" region "rows um2" "cells um2" util]
foreach {name box} $regions {
  set row_area 0.0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_area [expr {$row_area + [overlap $box [$row_box xMin] [$row_box yMin] [$row_box xMax] [$row_box yMax]]}]
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set inst_box [$inst getBBox]
    set cell_area [expr {$cell_area + [overlap $box [$inst_box xMin] [$inst_box yMin] [$inst_box xMax] [$inst_box yMax]]}]
  }
  set square [expr {double($dbu) * $dbu}]
  puts $report [format "%-12s %10.1f %10.1f %7.1f%%" $name [expr {$row_area / $square}] [expr {$cell_area / $square}] \
    [expr {$row_area > 0 ? 100 * $cell_area / $row_area : 0}]]
}
close $report
puts [exec cat $build/reports/3_place.regions.rpt]

