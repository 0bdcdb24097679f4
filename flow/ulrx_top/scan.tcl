# FLOPS BY CLOCK
# Each scan flop is traced up its clock net through buffers, inverters and
# clock gates to the clock port that drives it.
proc clock_port_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      set input [$cell findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "no clock port found above [$inst getName]"
}

set leaves {}
set flop_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set port [clock_port_of $inst]
    dict lappend leaves $port [[[$inst findITerm CLK] getNet] getName] $inst
    incr flop_count
  }
}

# LEAF ORDER
# As in the partitions (flow/scan_order.tcl), with the leaves of each clock
# joined into one list.
source flow/scan_order.tcl
proc clock_order {pairs band} {
  set leaves {}
  foreach {leaf inst} $pairs {
    dict lappend leaves $leaf $inst
  }
  return [concat {*}[leaf_order $leaves $band]]
}

# SYNCHRONIZERS
# The second stage takes the first stage's QN on its D, through a few
# inverters or buffers at most. It is found by structure, since synthesis
# renames it.
proc second_stage_of {first} {
  set nets [list [[$first findITerm QN] getNet]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "D" && [string match SDFH* [[$inst getMaster] getName]]} {
          return $inst
        }
        if {$pin eq "A" && [regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
          lappend next [[$inst getFirstOutput] getNet]
        }
      }
    }
    set nets $next
  }
  error "no second stage found after [$first getName]"
}

# A synchronizer's first stage is followed on its chain by its own second
# stage, so that no chain link leaves it for another flop.
proc keep_synchronizers_whole {flops} {
  set block [ord::get_db_block]
  set seconds {}
  foreach inst $flops {
    set name [$inst getName]
    if {[string match *first_stage* $name]} {
      dict set seconds $inst [second_stage_of $inst]
    }
  }
  set taken [dict values $seconds]
  set ordered {}
  foreach inst $flops {
    if {$inst in $taken} {
      continue
    }
    lappend ordered $inst
    if {[dict exists $seconds $inst]} {
      lappend ordered [dict get $seconds $inst]
    }
  }
  return $ordered
}

set chain_report [open $build/reports/scan_chains.rpt w]
set stitched 0

# PARTITION CHAIN ENDS
# Each partition chain ends on the top's clk flop nearest to its scan output
# port, so that in the functional mode no port is driven across the die from a
# partition. Only a flop with at most two loads on its output qualifies, since
# a wide functional net makes the port path slow.
proc partition_net {block port} {
  set net [[$block findBTerm $port] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return $net
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "$port is not driven by a partition through buffers"
}

foreach chain $partition_chains {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_x [[$port getBBox] xCenter]
  set port_y [[$port getBBox] yCenter]
  set nearest ""
  foreach {leaf inst} [dict get $leaves clk] {
    if {[string match *sync* [$inst getName]] || [string match txrd_* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm QN] getNet]
    if {$output ne "NULL" && [$output getITermCount] + [$output getBTermCount] > 3} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $inst
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "no top flop with a light output net can end scan chain $chain"
  }
  set partition_side [partition_net $block "scan_out\[$chain\]"]
  set output [[$nearest findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block [$nearest getName]_scan]
    [$nearest findITerm QN] connect $output
  }
  foreach iterm [$partition_side getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  foreach bterm [$partition_side getBTerms] {
    $bterm disconnect
    $bterm connect $output
  }
  set input [$nearest findITerm SI]
  $input disconnect
  $input connect $partition_side
  set remaining {}
  foreach {leaf inst} [dict get $leaves clk] {
    if {$inst ne $nearest} {
      lappend remaining $leaf $inst
    }
  }
  dict set leaves clk $remaining
  puts $chain_report "$chain [$nearest getName]"
  puts "scan chain $chain ends on [$nearest getName], [expr {$nearest_distance / double($dbu)}] um from its port"
  incr stitched
}

# STITCH
set band [expr {round($scan_band * $dbu)}]
set chains_by_clock {}
foreach {chain clock} $scan_chains {
  dict lappend chains_by_clock $clock $chain
}
dict for {clock chains} $chains_by_clock {
  if {![dict exists $leaves $clock]} {
    error "no scan flop is clocked by $clock"
  }
  set flops [keep_synchronizers_whole [clock_order [dict get $leaves $clock] $band]]

  # The txrd stations are clocked early (station_skew), so every link from a
  # station flop to another flop needs hold buffers for the skew. Taken in
  # location order, a chain can leave a station wherever its bands cross the
  # strips, and the worst hold of the routed top in run top-route-7 (-39.5 ps)
  # was on a scan link into a dispatch queue. The stations now come last in
  # their chain, south first, so that only the north station's last flop
  # leaves the stations.
  set ordered {}
  set stations {txrd_south {} txrd_north {}}
  foreach inst $flops {
    set group [$inst getGroup]
    if {$group ne "NULL" && [dict exists $stations [$group getName]]} {
      dict lappend stations [$group getName] $inst
    } else {
      lappend ordered $inst
    }
  }
  set station_flops [concat {*}[dict values $stations]]

  # A station flop's QN is its txrd bit, so a chain must not end on one: its
  # scan output would hang on the bus (txrd bit 15 reached scan_out[11] in run
  # bus-plan-4). The regular flop nearest the last station flop closes the
  # chain instead, a synchronizer stage never.
  if {[llength $station_flops] && [llength $ordered]} {
    lassign [[lindex $station_flops end] getLocation] last_x last_y
    set closing -1
    set shortest inf
    for {set i 0} {$i < [llength $ordered]} {incr i} {
      if {[string match *_stage* [[lindex $ordered $i] getName]]} {
        continue
      }
      lassign [[lindex $ordered $i] getLocation] x y
      set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
      if {$distance < $shortest} {
        set shortest $distance
        set closing $i
      }
    }
    if {$closing < 0} {
      error "no regular flop is left to close the station chain"
    }
    set closing_flop [lindex $ordered $closing]
    set ordered [lreplace $ordered $closing $closing]
    lappend station_flops $closing_flop
  }
  set flops [concat $ordered $station_flops]
  set length [expr {int(ceil([llength $flops] / double([llength $chains])))}]
  foreach chain $chains {
    set members [lrange $flops 0 [expr {$length - 1}]]
    set flops [lrange $flops $length end]
    if {[string match *first_stage* [[lindex $members end] getName]]} {
      lappend members [lindex $flops 0]
      set flops [lrange $flops 1 end]
    }
    set last_group [[lindex $members end] getGroup]
    if {$last_group ne "NULL" && [dict exists $stations [$last_group getName]]} {
      error "scan chain $chain would end on the station flop [[lindex $members end] getName]"
    }
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $members {
      set input [$inst findITerm SI]
      $input disconnect
      $input connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$inst getName]_scan]
        [$inst findITerm QN] connect $previous
      }
      puts $chain_report "$chain [$inst getName]"
    }

    # The RTL ties these outputs low. Each gets a net of its own, driven by a
    # buffer from the chain's last flop.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied_net [$port getNet]
    $port disconnect
    if {$tied_net ne "NULL" && [$tied_net getName] eq [$port getName]} {
      $tied_net rename [$port getName]_tied
    }
    set port_net [odb::dbNet_create $block [$port getName]]
    $port connect $port_net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $min_buffer 0]] scan_out${chain}_buffer]
    [$buffer findITerm [lindex $min_buffer 1]] connect $previous
    [$buffer findITerm [lindex $min_buffer 2]] connect $port_net
    lassign [[lindex $members end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "scan chain $chain on $clock: [llength $members] flops"
    incr stitched [llength $members]
  }
}
close $chain_report
if {$stitched != $flop_count} {
  error "scan chains hold $stitched of $flop_count scan flops"
}

# Ties left without a load
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set net [[$inst getFirstOutput] getNet]
    if {$net eq "NULL" || [$net getITermCount] + [$net getBTermCount] == 1} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
}
