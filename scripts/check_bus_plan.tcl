# Usage: ODB=routed top database openroad -no_init -exit scripts/check_bus_plan.tcl

if {![file exists $env(ODB)]} {
  puts "FAIL no $env(ODB)"
  exit 1
}
read_db $env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures 0

# BUS_PLAN_GUIDES=1 reads the global router's guides in place of wires, so
# that the layer rule can be tried before detailed routing. Only the
# failing-input test sets it, and such a run never passes.
set guides [expr {[info exists env(BUS_PLAN_GUIDES)] && $env(BUS_PLAN_GUIDES) eq "1"}]

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "PASS $message"
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# PLAN
# From the Specification, sections Regions and Long buses
set txrd_width 544
set txrd_x {30.0 135.0}
set strip_north 195.0
set strip_south 7.0
set column_a {24.0 152.0}

# name, partition, pin pattern, wires, layers of the plan
set buses {
  lane0_out u_lane0 out_* 151 {M4 M5 M6 M7}
  lane1_out u_lane1 out_* 151 {M4 M5 M6 M7}
  lane2_out u_lane2 out_* 151 {M4 M6}
  lane3_out u_lane3 out_* 151 {M4 M6}
  lane0_in  u_lane0 in_*  46  {M4 M6}
  lane1_in  u_lane1 in_*  46  {M4 M6}
  lane2_in  u_lane2 in_*  46  {M4 M5 M6 M7}
  lane3_in  u_lane3 in_*  46  {M4 M5 M6 M7}
}
set txrd_layers {M7}

# LAYER RULE
# A net whose pins all lie within local_span of each other is a station's or
# a repeater's own wiring and is not held to the bus's layers. On every other
# net of a bus, a segment off the plan's layers is allowed anywhere if it is no
# longer than via_landing (the landing of a via stack where the route changes
# layer), and otherwise only inside the box of one of the net's pins grown by
# end_reach (the pin access at either end). Any other segment fails.
set local_span 10.0
set end_reach 5.0
set via_landing 1.0

# NETLIST WALK
# Repeaters are buffers and inverters. The txrd walk also passes the station
# flops, from D to QN.
proc repeater {inst} {
  return [regexp {^(BUF|INV|HB)[^_]*_ASAP7} [[$inst getMaster] getName]]
}

proc flop {inst} {
  return [regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Returns {nets ends flops}. ends holds partition pins as {instance pin},
# ports as {port name} and other cells as {cell name}.
proc walk_forward {net through_flops} {
  set nets {}
  set ends {}
  set flops {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net in $nets} {
      continue
    }
    lappend nets $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ends [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        lappend ends [list [$inst getName] $pin]
      } elseif {$pin in {SI SE}} {
        continue
      } elseif {[repeater $inst] && [output_net $inst] ne "NULL"} {
        lappend queue [output_net $inst]
      } elseif {$through_flops && [flop $inst] && $pin eq "D"} {
        lappend flops $inst
        lappend queue [[$inst findITerm QN] getNet]
      } else {
        lappend ends [list cell [$inst getName]]
      }
    }
  }
  return [list $nets $ends $flops]
}

proc walk_backward {net} {
  set nets {}
  while {$net ne "NULL" && $net ni $nets} {
    lappend nets $net
    set driver ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver [list port [$bterm getName]]
      }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        set driver [list [$inst getName] [[$iterm getMTerm] getName]]
      } elseif {[repeater $inst]} {
        set next [input_net $inst]
      } else {
        set driver [list cell [$inst getName]]
      }
    }
    if {$driver ne ""} {
      return [list $nets [list $driver] {}]
    }
    set net $next
  }
  return [list $nets {} {}]
}

# Partition pins on a net other than those given
proc other_partition_pins {net allowed} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set key [list [$inst getName] [[$iterm getMTerm] getName]]
      if {$key ni $allowed} {
        lappend found [join $key /]
      }
    }
  }
  return $found
}

# ROUTED SEGMENTS
# {layer xMin yMin xMax yMax} for every wire shape, or for every guide
proc segments {net} {
  global guides
  set found {}
  if {$guides} {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend found [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $found
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        continue
      }
      lappend found [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $found
}

proc pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# Returns {unrouted local off_plan example lengths}, lengths by layer in um
proc check_layers {nets layers} {
  global local_span end_reach via_landing dbu
  set reach [expr {round($end_reach * $dbu)}]
  set landing [expr {$via_landing * $dbu}]
  set span_limit [expr {$local_span * $dbu}]
  set unrouted 0
  set local 0
  set off_plan 0
  set example ""
  set lengths {}
  foreach net $nets {
    set shapes [segments $net]
    if {![llength $shapes]} {
      incr unrouted
      continue
    }
    set boxes [pin_boxes $net]
    set xs {}
    set ys {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      lappend xs [expr {($x0 + $x1) / 2}]
      lappend ys [expr {($y0 + $y1) / 2}]
    }
    set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      dict set lengths $layer [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0)
                                     + max($x1 - $x0, $y1 - $y0) / double($dbu)}]
    }
    if {$span <= $span_limit} {
      incr local
      continue
    }
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      if {$layer in $layers || max($x1 - $x0, $y1 - $y0) <= $landing} {
        continue
      }
      set near 0
      foreach box $boxes {
        lassign $box px0 py0 px1 py1
        if {$x0 >= $px0 - $reach && $y0 >= $py0 - $reach && $x1 <= $px1 + $reach && $y1 <= $py1 + $reach} {
          set near 1
          break
        }
      }
      if {!$near} {
        incr off_plan
        if {$example eq ""} {
          set example [format "%s %.1f um on %s at (%.1f, %.1f)" [$net getName] \
            [expr {max($x1 - $x0, $y1 - $y0) / double($dbu)}] $layer [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
        }
        break
      }
    }
  }
  return [list $unrouted $local $off_plan $example $lengths]
}

proc report_layers {bus nets layers} {
  global guides
  lassign [check_layers $nets $layers] unrouted local off_plan example lengths
  set source [expr {$guides ? "route guides" : "routed wires"}]
  set summary [join [lmap layer [lsort [dict keys $lengths]] {format "%s %.0f" $layer [dict get $lengths $layer]}] ", "]
  puts "     $bus $source by layer (um): $summary"
  if {$unrouted == [llength $nets]} {
    fail "$bus: no routed wires on any of its [llength $nets] nets"
    return
  }
  if {$unrouted} {
    fail "$bus: $unrouted of [llength $nets] nets have no routed wires"
  }
  if {$off_plan} {
    fail "$bus: $off_plan of [expr {[llength $nets] - $unrouted - $local}] held nets leave [join $layers /] away from their pins ($source), e.g. $example"
  } else {
    pass "$bus: every wire on [join $layers /] away from its pins, [expr {[llength $nets] - $unrouted - $local}] nets held, $local local ($source)"
  }
}

# TXRD PINS
set top_edge [$die yMax]
set bottom_edge [$die yMin]
set north_x {}
set south_x {}
foreach {prefix edge} {txrd_in north txrd_out south} {
  set missing 0
  set misplaced 0
  set off_layer {}
  set outside 0
  set last ""
  set order 0
  for {set bit 0} {$bit < $txrd_width} {incr bit} {
    set name "$prefix\[$bit\]"
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
      fail "no pin $name"
      incr missing
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ne "M7"} {
          lappend off_layer "$name on $layer"
        }
      }
    }
    set box [$bterm getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
    if {($edge eq "north" && [$box yMax] != $top_edge) || ($edge eq "south" && [$box yMin] != $bottom_edge)} {
      incr misplaced
      if {$misplaced <= 3} {
        fail "$name is not on the $edge edge"
      }
    }
    if {$x < [lindex $txrd_x 0] || $x > [lindex $txrd_x 1]} {
      incr outside
      if {$outside <= 3} {
        fail [format "%s at x %.3f um, outside %.0f to %.0f" $name $x {*}$txrd_x]
      }
    }
    if {$last ne "" && $x <= $last} {
      incr order
      if {$order <= 3} {
        fail [format "%s at x %.3f um is not east of bit %d at %.3f" $name $x [expr {$bit - 1}] $last]
      }
    }
    set last $x
    dict set ${edge}_x $bit $x
  }
  if {[llength $off_layer]} {
    fail "$prefix: [llength $off_layer] pin shapes off M7, e.g. [join [lrange $off_layer 0 2] {, }]"
  }
  if {!$missing && !$misplaced && !$outside && !$order && ![llength $off_layer]} {
    set xs [dict values [set ${edge}_x]]
    pass [format "%s: %d pins on M7 at the %s edge, x %.3f to %.3f um, bit 0 west, ascending" \
      $prefix $txrd_width $edge [lindex $xs 0] [lindex $xs end]]
  } elseif {$missing + $misplaced + $outside + $order > 0} {
    fail "$prefix: $missing missing, $misplaced off the edge, $outside outside the span, $order out of order"
  }
}
set apart 0
for {set bit 0} {$bit < $txrd_width} {incr bit} {
  set x_in [expr {[dict exists $north_x $bit] ? [dict get $north_x $bit] : "none"}]
  set x_out [expr {[dict exists $south_x $bit] ? [dict get $south_x $bit] : "none"}]
  if {"none" in [list $x_in $x_out] || abs($x_in - $x_out) > 1e-6} {
    incr apart
    if {$apart <= 3} {
      fail "txrd bit $bit at x $x_in north and $x_out south"
    }
  }
}
if {!$apart} {
  pass "txrd: every bit at the same x on both edges"
} else {
  fail "txrd: $apart bits at different x on the two edges"
}

# TXRD STATIONS AND FEEDTHROUGHS
set txrd_nets {}
set station_faults 0
set chain_faults 0
set through 0
for {set bit 0} {$bit < $txrd_width} {incr bit} {
  set bterm [$block findBTerm "txrd_in\[$bit\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "txrd bit $bit: no net at txrd_in"
    incr chain_faults
    continue
  }
  lassign [walk_forward [$bterm getNet] 1] nets ends flops
  lappend txrd_nets {*}$nets
  if {$ends ne [list [list port "txrd_out\[$bit\]"]]} {
    incr chain_faults
    if {$chain_faults <= 3} {
      fail "txrd bit $bit ends at [join [lmap end $ends {join $end :}] {, }], not at port txrd_out\[$bit\] alone"
    }
  }
  foreach net $nets {
    set others [other_partition_pins $net {}]
    if {[llength $others]} {
      incr through
      if {$through <= 3} {
        fail "txrd bit $bit: net [$net getName] touches [join $others {, }]"
      }
    }
  }
  if {[llength $flops] != 2} {
    incr station_faults
    if {$station_faults <= 3} {
      fail "txrd bit $bit passes [llength $flops] flops, not two stations"
    }
    continue
  }
  foreach inst $flops side {north south} {
    set box [$inst getBBox]
    set x0 [um [$box xMin]]
    set x1 [um [$box xMax]]
    set y0 [um [$box yMin]]
    set y1 [um [$box yMax]]
    set in_strip [expr {$side eq "north" ? $y0 > $strip_north : $y1 < $strip_south}]
    set over_a [expr {$x0 >= [lindex $column_a 0] && $x1 <= [lindex $column_a 1]}]
    if {!$in_strip || !$over_a} {
      incr station_faults
      if {$station_faults <= 3} {
        fail [format "txrd bit %d: %s station flop %s at (%.2f, %.2f) is outside the %s strip over column A" \
          $bit $side [$inst getName] $x0 $y0 $side]
      }
    }
  }
}
if {$chain_faults} {
  fail "txrd: $chain_faults bits do not run from txrd_in to the same bit of txrd_out"
} else {
  pass "txrd: all $txrd_width bits run from txrd_in to txrd_out of the same bit"
}
if {$station_faults} {
  fail "txrd: $station_faults station flops misplaced or missing"
} else {
  pass "txrd: $txrd_width north and $txrd_width south station flops in their strips over column A"
}
if {$through} {
  fail "txrd: $through nets touch a partition pin"
} else {
  pass "txrd: no net touches a partition pin"
}
report_layers txrd $txrd_nets $txrd_layers

# LANE BUSES
foreach {bus partition pattern width layers} $buses {
  set inst [$block findInst $partition]
  if {$inst eq "NULL"} {
    fail "$bus: no instance $partition"
    continue
  }
  set lane [string index $partition end]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] != $width} {
    fail "$bus: [llength $pins] pins match $partition/$pattern, the plan has $width"
  }
  set bus_nets {}
  set bad_ends 0
  set through 0
  foreach iterm $pins {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      incr bad_ends
      fail "$bus: $partition/$pin is not connected"
      continue
    }
    if {[$iterm isOutputSignal]} {
      lassign [walk_forward $net 0] nets ends
    } else {
      lassign [walk_backward $net] nets ends
    }
    lappend bus_nets {*}$nets
    set allowed [list [list $partition $pin]]
    if {[string match out_* $pin]} {
      # The far end is the merge pin of the same name
      set far [list u_merge "lane${lane}_[string range $pin 4 end]"]
      if {$ends ne [list $far]} {
        incr bad_ends
        if {$bad_ends <= 3} {
          fail "$bus: $partition/$pin reaches [join [lmap end $ends {join $end /}] {, }], not [join $far /]"
        }
      }
      lappend allowed $far
    } else {
      foreach end $ends {
        if {[lindex $end 0] ni {cell port}} {
          incr bad_ends
          if {$bad_ends <= 3} {
            fail "$bus: $partition/$pin reaches partition pin [join $end /]"
          }
        }
      }
      if {![llength $ends]} {
        incr bad_ends
        fail "$bus: $partition/$pin has no driver or load outside the partition"
      }
    }
    foreach net $nets {
      set others [other_partition_pins $net $allowed]
      if {[llength $others]} {
        incr through
        if {$through <= 3} {
          fail "$bus: net [$net getName] of $partition/$pin also touches [join $others {, }]"
        }
      }
    }
  }
  if {$bad_ends} {
    fail "$bus: $bad_ends wires do not end where the plan puts them"
  } else {
    pass "$bus: [llength $pins] wires end where the plan puts them, through [llength $bus_nets] nets"
  }
  if {$through} {
    fail "$bus: $through nets touch another partition pin"
  } else {
    pass "$bus: no feedthrough"
  }
  report_layers $bus $bus_nets $layers
}

if {$failures} {
  puts "check_bus_plan: $failures failures"
  exit 1
}
if {$guides} {
  puts "check_bus_plan: route guides only, no verdict on the routed top"
  exit 3
}
puts "check_bus_plan: pass"
