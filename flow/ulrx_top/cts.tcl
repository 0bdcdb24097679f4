source flow/corners.tcl
read_db $build/3_place.odb
source flow/timing.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_wire_rc -clock -layer M5

# PARTITION CLOCK PINS
# The partitions' clk pins are taken off the net before the tree is built. The
# tree builder would otherwise put them on one tree with the clock gates and
# balance the registers to the latency in the views with delay cells at the
# leaves.
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend partition_pins $iterm
    $iterm disconnect
  }
}

# TREE
repair_clock_inverters
# Obstruction-aware, so that no tree buffer lands over a partition, where the
# nearest row can be 44 um away.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -obstruction_aware -repair_clock_nets

set ::clock_tree_built 1
source flow/timing.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set tree_insertion [mean_clock_arrival clk SS]
puts [format "top registers at %.1f ps after the tree" $tree_insertion]

# PARTITION TRUNK
# The partitions' clk pins face the mid channel. A chain of buffers runs east
# along it from the clock port to a point between lane 0 and the merge, and
# each pin has its own buffer beside it, fed from that point.
proc centre_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc add_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  return $output
}
set mid_y [expr {([[[$block findInst u_lane1] getBBox] yMax] + [[[$block findInst u_lane0] getBBox] yMin]) / 2}]
set trunk_end [expr {([[[$block findInst u_lane0] getBBox] xMin] + [[[$block findInst u_merge] getBBox] xMin]) / 2}]
set net [[$block findBTerm clk] getNet]
lassign [centre_of [[$block findBTerm clk] getBBox]] x -
set step [expr {round($trunk_step * $dbu)}]
set index 0
while {1} {
  set x [expr {min($x + $step, $trunk_end)}]
  set net [add_buffer partition_trunk_$index $clock_root_buffer $x $mid_y $net]
  incr index
  if {$x >= $trunk_end} {
    break
  }
}
foreach iterm $partition_pins {
  set name [[$iterm getInst] getName]
  lassign [$iterm getAvgXY] - x y
  set pin_net [add_buffer partition_clock_$name $clock_root_buffer $x $y $net]
  $iterm connect $pin_net
}
estimate_parasitics -placement

# BALANCE
# A partition's registers see the clock 275 ps after its clk pin at SS. Delay
# buffers after the clock port, ahead of the top tree or of the partition
# trunk, bring the top's registers to the partitions' mean arrival.
proc pin_arrival {name corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  set paths [$vertex path_iterator rise max]
  set arrival {}
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ (\S+) ([v^])} [$path tag] -> path_corner clock mark]
        && $path_corner eq $corner && $clock eq "clk"} {
      set arrival [$path arrival]
    }
  }
  $paths finish
  if {$arrival eq ""} {
    error "no clock arrival at $name at $corner"
  }
  return [sta::time_sta_ui $arrival]
}
proc balance_target {} {
  global partition_pins partition_insertion
  set sum 0.0
  foreach iterm $partition_pins {
    set sum [expr {$sum + [pin_arrival [[$iterm getInst] getName]/clk SS]}]
  }
  return [expr {$sum / [llength $partition_pins] + $partition_insertion}]
}

# Delay buffers go ahead of the top tree's roots while the registers are early,
# and ahead of the partition trunk while they are late.
proc add_delay {name loads} {
  global clock_delay_buffer dbu
  set block [ord::get_db_block]
  set port_net [[$block findBTerm clk] getNet]
  set pins {}
  foreach iterm [$port_net getITerms] {
    set trunk [string match partition_* [[$iterm getInst] getName]]
    if {($loads eq "partitions") == $trunk} {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  set box [[$block findBTerm clk] getBBox]
  insert_buffer -buffer_cell $clock_delay_buffer -net [$port_net getName] -load_pins [get_pins $pins] \
    -buffer_name $name -location [list [expr {[$box xMax] / double($dbu) + 2}] [expr {[$box yMin] / double($dbu)}]]
  estimate_parasitics -placement
}

set target [balance_target]
set insertion [mean_clock_arrival clk SS]
puts [format "top registers at %.1f ps, partition registers at %.1f ps" $insertion $target]
set delay_count 0
while {$insertion < $target - 10 && $delay_count < 40} {
  incr delay_count
  add_delay clock_delay_$delay_count top
  set insertion [mean_clock_arrival clk SS]
}
while {$insertion > $target + 10 && $delay_count < 40} {
  incr delay_count
  add_delay partition_delay_$delay_count partitions
  set target [balance_target]
}
if {abs($insertion - $target) > 10} {
  error [format "clock balance stopped with the top at %.1f ps and the partitions at %.1f ps" $insertion $target]
}
puts [format "top registers at %.1f ps, partition registers at %.1f ps, %d delay buffers" $insertion $target $delay_count]

# SCAN CHAINS
source flow/$design/scan.tcl

# REPAIR
estimate_parasitics -placement
repair_design
# Hold is not repaired at the top in this pass. The repair wanted about 7,000
# buffers, most of them on the txrd inputs, whose stations are clocked up to
# 160 ps after the mean, and detailed placement could not place them
# (DPL-0036). The stations need a clock branch of their own first.
repair_timing -setup -repair_tns 100
# Repair puts some buffers of long nets over the partitions, as at placement
detailed_placement -max_displacement {1000 200}
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
set stage 4_cts
report_cts -out_file $build/reports/4_cts.cts.rpt
source flow/report.tcl
report_corners 4_cts
write_db $build/4_cts.odb
