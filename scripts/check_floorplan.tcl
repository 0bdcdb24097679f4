# Usage: openroad -no_init -exit scripts/check_floorplan.tcl with DESIGN and
# ODB set in the environment. Holds a placed partition to its floorplan and
# scan targets. Every failed rule prints a FAIL line and the run exits 1.

set design $env(DESIGN)
read_db $env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "ok   $message"
}

# TARGETS
set setup_file flow/$design/setup.tcl
source $setup_file
switch $design {
  ulrx_lane {
    set target_utilization 0.54
    set macro_orientations {MY R180}
    set sides {
      west  {in_*}
      east  {out_*}
      south {clk rst_n reg_* scan_*}
    }
    set chains 2
    set top_layer 6
  }
  ulrx_merge {
    set target_utilization 0.52
    set macro_orientations {R0 MX MY R180}
    set sides {
      west  {lane2_* lane3_* clk rst_n reg_* scan_*}
      north {lane0_*}
      south {lane1_*}
      east  {buf_wr_* page_* desc_* ba_*}
    }
    set chains 2
    set top_layer 6
  }
  default {
    puts "FAIL no targets for $design"
    exit 1
  }
}

# UTILIZATION SETTING AND RESULT
# Placement comes before the clock tree and timing repair, which add cells,
# so the placed figure may lie up to 6 points under the target.
if {abs($utilization - $target_utilization) > 1e-6} {
  fail "setting utilization $utilization, target $target_utilization"
} else {
  pass "setting utilization $utilization"
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set placed [expr {$used / $core_area}]
if {$placed > $target_utilization + 0.02 || $placed < $target_utilization - 0.06} {
  fail [format "placed utilization %.3f against %.2f" $placed $target_utilization]
} else {
  pass [format "placed utilization %.3f" $placed]
}

# MACROS
set halo_x [expr {round([lindex $macro_halo 0] * $dbu)}]
set halo_y [expr {round([lindex $macro_halo 1] * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  fail "no macros found"
}
foreach macro $macros {
  set name [$macro getName]
  set orientation [$macro getOrient]
  if {$orientation ni $macro_orientations} {
    fail "macro $name orientation $orientation, allowed $macro_orientations"
  } else {
    pass "macro $name orientation $orientation"
  }
  if {[$macro getPlacementStatus] ne "FIRM" && [$macro getPlacementStatus] ne "LOCKED"} {
    fail "macro $name is not fixed ([$macro getPlacementStatus])"
  }
  set box [$macro getBBox]
  set keep_out [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                     [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  set intruders 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > [lindex $keep_out 0] && [$cell xMin] < [lindex $keep_out 2]
        && [$cell yMax] > [lindex $keep_out 1] && [$cell yMin] < [lindex $keep_out 3]} {
      incr intruders
    }
  }
  if {$intruders} {
    fail "$intruders cells inside the keep-out of $name"
  } else {
    pass "keep-out of $name is clear"
  }
}

# PIN SIDES
set die [$block getDieArea]
proc side_of {bterm} {
  global die
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    west  [expr {$x - [$die xMin]}] \
    east  [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] \
    north [expr {[$die yMax] - $y}]]
  set best west
  foreach {side distance} $distances {
    if {$distance < [dict get $distances $best]} {
      set best $side
    }
  }
  return $best
}
foreach {side patterns} $sides {
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    incr count
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      fail "pin $name is not placed"
      continue
    }
    set actual [side_of $bterm]
    if {$actual ne $side} {
      fail "pin $name on the $actual edge, expected $side"
    }
  }
  if {$count == 0} {
    fail "no pin matches $patterns"
  } else {
    pass "$count pins checked on the $side edge"
  }
}

# ROUTING LAYERS
set tech [ord::get_db_tech]
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level > $top_layer} {
        fail "pin [$bterm getName] on [[$box getTechLayer] getName], above M$top_layer"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [$wire getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_layer} {
        fail "supply wire of [$net getName] on [$layer getName], above M$top_layer"
        break
      }
    }
  }
}
pass "pins and supply wires at or below M$top_layer"

# SCAN CHAINS
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    fail "[$inst getName] is not a scan flop ($master)"
  }
  if {[string match SDFH* $master]} {
    dict set flops [$inst getName] 0
  }
}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    fail "no port scan_in\[$chain\]"
    continue
  }
  # The port buffer, and any that repair added, come before the first flop
  set net [$port getNet]
  for {set step 0} {$step < 64} {incr step} {
    set loads [$net getITerms]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      break
    }
    set net [[[[lindex $loads 0] getInst] getFirstOutput] getNet]
  }
  set length 0
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [dict exists $flops [$inst getName]]} {
        set next $inst
      }
    }
    if {$next eq ""} {
      break
    }
    if {[dict get $flops [$next getName]]} {
      fail "chain $chain loops at [$next getName]"
      break
    }
    dict set flops [$next getName] 1
    incr length
    set net [[$next findITerm QN] getNet]
  }
  set reaches_port 0
  set out_name "scan_out\[$chain\]"
  # Timing repair may have put buffers between the last flop and the port
  set nets [list $net]
  for {set index 0} {$index < [llength $nets] && $index < 64} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      set output [$inst getFirstOutput]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]
          && $output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  foreach candidate $nets {
    foreach bterm [$candidate getBTerms] {
      if {[$bterm getName] eq $out_name} {
        set reaches_port 1
      }
    }
  }
  if {!$reaches_port} {
    fail "chain $chain does not end at $out_name"
  }
  pass "chain $chain holds $length flops"
}
set missing 0
dict for {name seen} $flops {
  if {!$seen} {
    incr missing
  }
}
if {$missing} {
  fail "$missing scan flops are on no chain"
} else {
  pass "all [dict size $flops] scan flops are on a chain"
}

if {$failures} {
  puts "check_floorplan $design: $failures failures"
  exit 1
}
puts "check_floorplan $design: pass"
