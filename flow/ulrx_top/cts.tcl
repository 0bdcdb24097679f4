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

# STATION AND CHANNEL FLOPS
# The txrd stations and the reset pipelines in the mid channel are taken off
# the net as well, so that the tree builder sees only the west region. With
# them on it, its tree spans the die and puts buffers over the partitions.
set port_net [[$block findBTerm clk] getNet]
set station_flops {txrd_north {} txrd_south {}}
set channel_flops {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set group [$inst getGroup]
  if {$group eq "NULL"} {
    lappend channel_flops $inst
  } elseif {[dict exists $station_flops [$group getName]]} {
    dict lappend station_flops [$group getName] $inst
  } else {
    continue
  }
  $iterm disconnect
}
puts "off the tree: [llength [dict get $station_flops txrd_north]] north, [llength [dict get $station_flops txrd_south]] south,\
  [llength $channel_flops] channel flops"

# WEST TREE
# No clock net gets the non-default rule. The west region holds about 4,600
# crossbar and dispatch flops and 81 clock gates in 38 um, and global route
# gave up the tree builder's default rule there on 41 nets, 25 of them the
# crossbar's entry clocks. The nets of this tree are short, and the scripted
# feeds below have no rule either.
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -apply_ndr none -repair_clock_nets

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source flow/clock_leaves.tcl
puts "clock leaf buffers added: [split_clock_leaves $clock_leaf_reach $clock_leaf_buffer]"
estimate_parasitics -placement
set port_net [[$block findBTerm clk] getNet]
set west_roots {}
foreach iterm [$port_net getITerms] {
  lappend west_roots [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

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
set net $port_net
lassign [centre_of [[$block findBTerm clk] getBBox]] port_x port_y
set x $port_x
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
set partition_buffers {}
foreach iterm $partition_pins {
  set name [[$iterm getInst] getName]
  lassign [$iterm getAvgXY] - x y
  set pin_net [add_buffer partition_clock_$name $clock_root_buffer $x $y $net]
  $iterm connect $pin_net
  dict set partition_buffers $name [list $x $y $pin_net]
}

# TXRD STATION BRANCHES
# Each station has a feed from the clock port up the west region and along its
# strip to the strip's centre, a root there, four segment buffers along the
# strip and a leaf buffer for every group of flops in x order. Every buffer
# stands in the strip or the west region, where there are rows.
proc point_along {path distance} {
  set x [lindex $path 0 0]
  set y [lindex $path 0 1]
  foreach point [lrange $path 1 end] {
    lassign $point next_x next_y
    set length [expr {abs($next_x - $x) + abs($next_y - $y)}]
    if {$distance <= $length} {
      set fraction [expr {$length ? $distance / double($length) : 0}]
      return [list [expr {round($x + $fraction * ($next_x - $x))}] [expr {round($y + $fraction * ($next_y - $y))}]]
    }
    set distance [expr {$distance - $length}]
    set x $next_x
    set y $next_y
  }
  return [list $x $y]
}
proc path_length {path} {
  set length 0
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  return $length
}

# Repeaters every trunk step along the path, short of its end
proc feed {name net path step} {
  global clock_root_buffer
  set length [path_length $path]
  set index 0
  for {set distance $step} {$distance < $length - $step / 2} {incr distance $step} {
    lassign [point_along $path $distance] x y
    set net [add_buffer ${name}_$index $clock_root_buffer $x $y $net]
    incr index
  }
  return $net
}

proc centroid {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# Runs of about size flops in x order, of nearly equal length
proc runs_in_x {insts size} {
  set sorted [lsort -integer -index 0 [lmap inst $insts {list [lindex [$inst getLocation] 0] $inst}]]
  set count [expr {max(1, round([llength $sorted] / double($size)))}]
  set runs {}
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * [llength $sorted] / $count}]
    set last [expr {($index + 1) * [llength $sorted] / $count - 1}]
    lappend runs [lmap entry [lrange $sorted $first $last] {lindex $entry 1}]
  }
  return $runs
}

proc station_branch {name flops spine_y feed_x} {
  global port_net port_x port_y dbu trunk_step clock_root_buffer leaf_size station_segments
  global station_segment_buffer station_leaf_buffer
  set leaves [runs_in_x $flops $leaf_size]
  set segments {}
  set count [expr {min($station_segments, [llength $leaves])}]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * [llength $leaves] / $count}]
    set last [expr {($index + 1) * [llength $leaves] / $count - 1}]
    lappend segments [lrange $leaves $first $last]
  }
  set segment_x {}
  foreach segment $segments {
    lappend segment_x [lindex [centroid [concat {*}$segment]] 0]
  }
  set root_x [expr {round(([lindex $segment_x 0] + [lindex $segment_x end]) / 2.0)}]

  set path [list [list $port_x $port_y] [list $feed_x $port_y] [list $feed_x $spine_y] [list $root_x $spine_y]]
  set net [feed ${name}_feed $port_net $path [expr {round($trunk_step * $dbu)}]]
  set root_net [add_buffer ${name}_root $clock_root_buffer $root_x $spine_y $net]
  set leaf_count 0
  set segment_count 0
  foreach segment $segments x $segment_x {
    set segment_net [add_buffer ${name}_segment_$segment_count $station_segment_buffer $x $spine_y $root_net]
    incr segment_count
    foreach leaf $segment {
      lassign [centroid $leaf] leaf_x leaf_y
      set leaf_net [add_buffer ${name}_leaf_$leaf_count $station_leaf_buffer $leaf_x $leaf_y $segment_net]
      foreach inst $leaf {
        [$inst findITerm CLK] connect $leaf_net
      }
      incr leaf_count
    }
  }
  puts "$name: feed of [expr {round([path_length $path] / double($dbu))}] um, [llength $segments] segments, $leaf_count leaves"
}

set feed_x [expr {round($txrd_west * $dbu)}]
set station_heads {}
foreach {name fence} {north txrd_north south txrd_south} {
  set box [lindex [[$block findRegion $fence] getBoundaries] 0]
  set spine_y [expr {([$box yMin] + [$box yMax]) / 2}]
  station_branch $name [dict get $station_flops $fence] $spine_y $feed_x
  dict set station_heads $name ${name}_feed_0/A
}

# CHANNEL FLOPS
# The reset pipelines stand in groups along the mid channel, each beside the
# partitions it resets. A group gets a leaf buffer fed from the nearest
# partition pin buffer, and the balance below puts delay buffers ahead of it.
set channel_groups {}
foreach entry [lsort -integer -index 0 [lmap inst $channel_flops {list [lindex [$inst getLocation] 0] $inst}]] {
  lassign $entry x inst
  if {![llength $channel_groups] || $x - $group_x > round(20 * $dbu)} {
    lappend channel_groups {}
    set group_x $x
  }
  lset channel_groups end [concat [lindex $channel_groups end] [list $inst]]
}
set channel_heads {}
set index 0
foreach group $channel_groups {
  lassign [centroid $group] x y
  set nearest {}
  set shortest inf
  dict for {name entry} $partition_buffers {
    lassign $entry pin_x pin_y pin_net
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$distance < $shortest} {
      set shortest $distance
      set nearest $pin_net
    }
  }
  set leaf_net [add_buffer channel_leaf_$index $station_leaf_buffer $x $y $nearest]
  foreach inst $group {
    [$inst findITerm CLK] connect $leaf_net
  }
  dict set channel_heads channel_$index channel_leaf_$index/A
  puts "channel_$index: [llength $group] flops from [$nearest getName]"
  incr index
}
estimate_parasitics -placement

# FENCES
source flow/ulrx_top/fences.tcl
puts "tree cells moved off the partitions: [clear_partitions]"
puts "tree cells joined to fences: [join_fences]"
detailed_placement -max_displacement {20 10}
estimate_parasitics -placement

# BALANCE
# A partition's registers see the clock its own view's insertion after its clk
# pin. Every other group (the west tree, each station, each channel group)
# is brought to the partitions' mean arrival by delay buffers ahead of its
# root.
#
# The stations are clocked early by station_skew. The txrd_in budget counts
# from the register nearest the mean with no minimum delay, and the reference
# register's clock path gets no reconvergence credit. Balanced, the north
# station missed hold by 61 ps at FF on all 544 inputs, and hold repair put in
# 5,417 buffers against 1,583 with the skew. The long txrd_middle wires between
# the stations and the txrd_out budget take up the skew (north to south hold
# +75 ps at FF when balanced, south to txrd_out +59 ps).

# A partition's clk pin counts at the middle of its early and late arrivals,
# as every register does in the port reference and in sign-off. Its late
# arrival alone put the partitions 18 to 20 ps later at SS with the 5% derates.
proc pin_arrival {name corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $arrivals clk $corner]} {
    error "no clock arrival at $name at $corner"
  }
  return [sta::time_sta_ui [dict get $arrivals clk $corner]]
}

# view_insertion: flow/ulrx_top/port_reference.tcl

set group_of {}
foreach {fence flops} $station_flops {
  foreach inst $flops {
    dict set group_of [$inst getName] [string map {txrd_ {}} $fence]
  }
}
set index 0
foreach group $channel_groups {
  foreach inst $group {
    dict set group_of [$inst getName] channel_$index
  }
  incr index
}

# {group {min mean max count}} at a corner. Registers not in a branch are the
# west tree's, and the partitions count at their pins plus their insertion.
proc group_arrivals {corner} {
  global group_of partition_pins
  lassign [::clock_arrival::measure clk] name pins means
  set times {}
  dict for {pin corners} $pins {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set group [expr {[dict exists $group_of [$inst getName]] ? [dict get $group_of [$inst getName]] : "west"}]
    dict lappend times $group [sta::time_sta_ui [dict get $corners $corner]]
  }
  foreach iterm $partition_pins {
    set inst [$iterm getInst]
    set insertion [view_insertion [[$inst getMaster] getName] $corner]
    dict lappend times partitions [expr {[pin_arrival [$inst getName]/clk $corner] + $insertion}]
  }
  set result {}
  dict for {group values} $times {
    dict set result $group [list [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [tcl::mathfunc::max {*}$values] [llength $values]]
  }
  return $result
}

proc report_groups {file_name title} {
  global repair_corners
  set file [open $file_name a]
  puts $file $title
  puts $file [format "%-12s %-6s %6s %10s %10s %10s" group corner count min mean max]
  foreach corner $repair_corners {
    dict for {group figures} [group_arrivals $corner] {
      lassign $figures low mean high count
      puts $file [format "%-12s %-6s %6d %10.1f %10.1f %10.1f" $group $corner $count $low $mean $high]
    }
  }
  puts $file ""
  close $file
}
file delete $build/reports/4_cts.groups.rpt
report_groups $build/reports/4_cts.groups.rpt "before balance"

# Delay buffers stand beside the root they feed.
proc add_delay {name head} {
  global clock_delay_buffer dbu
  regexp {^(.*)/([^/]+)$} [lindex $head 0] -> inst_name pin_name
  set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $pin_name]
  lassign [[$iterm getInst] getLocation] x y
  set net [expr {[llength $head] > 1 ? [list -net [[$iterm getNet] getName]] : {}}]
  set buffer [insert_buffer -buffer_cell $clock_delay_buffer {*}$net -load_pins [get_pins $head] \
    -buffer_name $name -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
  return [list [get_full_name $buffer]/A]
}

set delay_count 0

# PARTITION ALIGNMENT
# The partitions' trees differ: the merge's registers see the clock some 35 ps
# later after their pin than a lane's at SS, by their views. Delay buffers
# ahead of the earlier partitions' pin buffers bring every partition's
# registers to the latest one's arrival at SS, so that the ports between the
# top and each partition meet one clock.
proc register_arrival {name corner} {
  set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
  return [expr {[pin_arrival $name/clk $corner] + [view_insertion $master $corner]}]
}
# Each partition counts with its own measured step, as the groups do below.
# This runs to the end before the other groups are balanced: the pin buffers
# share the trunk's last net, so a delay buffer ahead of one lane moves the
# merge by some picoseconds, and groups balanced in the same loop overshot the
# moving target by 30 ps (trial top-cts-one-loop).
set partition_heads [dict map {name place} $partition_buffers {list partition_clock_$name/A}]
set partition_steps [dict map {name head} $partition_heads {expr {30.0}}]
set arrivals [dict map {name head} $partition_heads {register_arrival $name SS}]
for {set pass 0} {$pass < 4} {incr pass} {
  puts [join [lmap {name arrival} $arrivals {format "%s %.1f" $name $arrival}] ", "]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set counts {}
  dict for {name arrival} $arrivals {
    set count [expr {int(($latest - $arrival) / [dict get $partition_steps $name] + 0.5)}]
    for {set index 0} {$index < $count} {incr index} {
      incr delay_count
      dict set partition_heads $name [add_delay clock_delay_$delay_count [dict get $partition_heads $name]]
    }
    if {$count} {
      dict set counts $name $count
    }
  }
  if {![dict size $counts]} {
    break
  }
  estimate_parasitics -placement
  set previous $arrivals
  set arrivals [dict map {name head} $partition_heads {register_arrival $name SS}]
  dict for {name count} $counts {
    set added [expr {[dict get $arrivals $name] - [dict get $previous $name]}]
    if {$added > 0} {
      dict set partition_steps $name [expr {$added / $count}]
    }
  }
}

set heads [dict merge [dict create west $west_roots partitions [list partition_trunk_0/A]] $station_heads $channel_heads]

# Mean arrivals at SS, each station's taken at its skew
proc aligned_means {} {
  global station_skew
  set means {}
  dict for {group figures} [group_arrivals SS] {
    set skew [expr {[dict exists $station_skew $group] ? [dict get $station_skew $group] : 0}]
    dict set means $group [expr {[lindex $figures 1] + $skew}]
  }
  return $means
}
set means [aligned_means]
puts [join [lmap {group mean} $means {format "%s %.1f" $group $mean}] ", "]

# A delay buffer adds about 25 ps at SS. The first guess is longer, so that no
# group passes the target, and each group then counts with its own measured
# step. The target is the partitions' mean, the latest group, plus
# partition_clock_allowance, taken again each pass because their pins move by
# some picoseconds as the clock port's load changes. Taken as the latest
# group's mean instead, it rose with every overshoot, and the groups chased it
# from 608 to 712 ps.
# A group that passes the target by more than half a step loses its last
# delay buffers again. The buffers' own delay grows with the chain, and
# channel_0 stood 17.4 ps past the target after three buffers of 24.5 ps that
# the pass before had measured at 22.4 ps (run top-route-19).
proc remove_delay {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}
set steps [dict map {group mean} $means {expr {30.0}}]
set delay_chains {}
proc group_target {means} {
  return [expr {[dict get $means partitions] + $::partition_clock_allowance}]
}
for {set pass 0} {$pass < 6} {incr pass} {
  set target [group_target $means]
  set short {}
  dict for {group mean} $means {
    if {$group eq "partitions"} {
      continue
    }
    set buffers [expr {($target - $mean) / [dict get $steps $group]}]
    set count [expr {$buffers >= 0 ? int($buffers + 0.5) : -int(-$buffers + 0.5)}]
    if {$count < 0 && [dict exists $delay_chains $group]} {
      set count [expr {max($count, -[llength [dict get $delay_chains $group]])}]
    }
    if {$count > 0 || ($count < 0 && [dict exists $delay_chains $group])} {
      dict set short $group $count
    }
  }
  if {![dict size $short]} {
    break
  }
  dict for {group count} $short {
    for {set index 0} {$index < $count} {incr index} {
      incr delay_count
      set head [add_delay clock_delay_$delay_count [dict get $heads $group]]
      dict lappend delay_chains $group [list [file dirname [lindex $head 0]] [dict get $heads $group]]
      dict set heads $group $head
    }
    for {set index 0} {$index > $count} {incr index -1} {
      lassign [lindex [dict get $delay_chains $group] end] name head
      dict set delay_chains $group [lrange [dict get $delay_chains $group] 0 end-1]
      remove_delay $name
      dict set heads $group $head
      puts "delay buffer $name taken off $group"
    }
  }

  # Each pass is measured legalized. Legalized only after the loop, the south
  # station moved 5 ps later and the partitions 6 ps earlier, past the limit
  # below (top-route-7).
  join_fences
  detailed_placement -max_displacement {20 10}
  estimate_parasitics -placement
  set previous $means
  set means [aligned_means]
  puts [join [lmap {group mean} $means {format "%s %.1f" $group $mean}] ", "]
  dict for {group count} $short {
    set added [expr {[dict get $means $group] - [dict get $previous $group]}]
    if {$added * $count > 0} {
      dict set steps $group [expr {$added / $count}]
    }
  }
}
set target [group_target $means]

# Half a group's own delay step, which reached 36 ps on the south feed, and
# 5 ps for the partitions' pins, which move as the clock port's load changes
dict for {group mean} $means {
  if {$group ne "partitions" && abs($target - $mean) > [dict get $steps $group] / 2 + 5} {
    error [format "clock balance stopped with %s at %.1f ps against %.1f ps" $group $mean $target]
  }
}
puts [format "groups balanced to %.1f ps at SS, the partitions at %.1f ps" $target [dict get $means partitions]]

# SCAN CHAINS
source flow/$design/scan.tcl

# IO BUDGETS
# The port budgets count from the register nearest the mean arrival, which is
# chosen again now that every group is on the tree.
source flow/timing.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

# SCAN OUTPUT BRANCHES
# This follows hold repair, because the short branches need none (the ports
# keep some 45 ps of hold slack at FF).
source flow/ulrx_top/scan_outputs.tcl
puts "scan output branches: [shorten_scan_outputs $partition_chains] buffers removed"

# LEGALIZATION
puts "repair cells moved off the partitions: [clear_partitions]"
puts "repair cells joined to fences: [join_fences]"
detailed_placement -max_displacement {20 10}
optimize_mirroring
check_placement -verbose

# No standard cell may overlap a partition.
set partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partition_boxes [$inst getBBox]
  }
}
set over {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach partition $partition_boxes {
    if {[$box xMin] < [$partition xMax] && [$box xMax] > [$partition xMin]
        && [$box yMin] < [$partition yMax] && [$box yMax] > [$partition yMin]} {
      lappend over [$inst getName]
    }
  }
}
if {[llength $over]} {
  error "[llength $over] cells over the partitions: [lrange $over 0 9]"
}

estimate_parasitics -placement
report_groups $build/reports/4_cts.groups.rpt "after repair"
set stage 4_cts
report_cts -out_file $build/reports/4_cts.cts.rpt
source flow/report.tcl
report_corners 4_cts
write_db $build/4_cts.odb
