# SCAN OUTPUT BRANCHES
# The clock tree stage has already put each scan output's buffer on its chain
# end's own net. It is done again ahead of the ECO's repair, because the repair
# after global route rebuffers these nets too (rebuffer6015 on the chain end of
# scan_out[8] in run top-route-6) and can bring a detour back.
source flow/ulrx_top/scan_outputs.tcl
puts "scan output branches: [shorten_scan_outputs $partition_chains] buffers removed"

# FENCES
# New and resized cells join the fence they stand in, as in the clock tree
# stage, or detailed placement finds no legal site for those inside a fence
# (79 of 206 cells, DPL-0036, in the first ECO of run top-route-6). Only they
# join, since the other cells stay locked where they are.
# A resized cell joins only if its origin lies in the fence. Its wider master
# can reach into a fence that it stood beside, and the placer then looks for a
# site in that packed fence alone and gives the whole fence up when it finds
# none (rebuffer6660 sized to BUFx12f beside txrd_south, DPL-0017 in run
# top-eco-25).
source flow/ulrx_top/fences.tcl
proc eco_before_placement {} {
  global masters trimmed_inputs
  set block [ord::get_db_block]
  swap_gate_input_buffers $trimmed_inputs
  set fences {}
  foreach group [$block getGroups] {
    lappend fences [lindex [[$group getRegion] getBoundaries] 0]
  }
  set joining {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      continue
    }
    incr changed
    if {[dict exists $masters $name]} {
      lassign [$inst getLocation] x y
      set inside 0
      foreach fence $fences {
        if {$x >= [$fence xMin] && $x < [$fence xMax] && $y >= [$fence yMin] && $y < [$fence yMax]} {
          set inside 1
        }
      }
      if {!$inside} {
        continue
      }
    }
    lappend joining $inst
  }
  puts "repair cells moved off the partitions: [clear_partitions]"
  puts "repair cells joined to fences: [join_fences $joining] of $changed"
}

# REROUTE
set eco_reroute_every_net 1

# REPAIR MARGIN
# The full reroute moved setup by up to 7.3 ps after a repair to +0.3 ps (run
# top-route-18), so setup is repaired with this margin.
set eco_setup_margin 10

# An INVx1 on reg_wdata[29] passed the 5% margin on its old wires and reached
# 325.1 ps on the new ones, over the limit of 320 (run top-signoff-9).
set eco_slew_margin 15

# STALE LOADS
set eco_buffer_stale_loads 1

# READY AND PAGE INPUTS
# Hold buffers from the earlier stages come off the ready and page inputs of
# the merge, and the hold repair below puts back what the routed clock needs.
# Two were left on buf_wr_ready with 26.5 ps of hold slack at FF, and flat
# timing, which counts the merge's own clock tree with the top's derate,
# missed setup there by 6.5 ps (runs top-signoff-11, flat-timing-10).
set trimmed_inputs {buf_wr_ready desc_ready page_valid}
proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

set trimmed {}
foreach port $trimmed_inputs {
  set net [$block findNet $port]
  while {$net ne "NULL"} {
    set loads [input_loads $net]
    set next NULL
    if {[llength $loads] == 1} {
      set inst [[lindex $loads 0] getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        if {[string match hold* [$inst getName]]} {
          lappend trimmed [$inst getName]
        }
        set next [[$inst findITerm Y] getNet]
      }
    }
    set net $next
  }
}

# The buffers come off between two incremental sessions of the global router.
# Inside one, it joins the global routes of a removed buffer's two nets, and
# that stopped with GRT-0703 at the third buffer of the chain on desc_ready
# (run top-route-23). The port nets, which keep the loads, are then marked for
# global routing by connecting their loads again.
# remove_buffers with no names removes every buffer, the clock tree too.
if {[llength $trimmed]} {
  global_route -end_incremental
  remove_buffers {*}$trimmed
  global_route -start_incremental
  foreach port $trimmed_inputs {
    set net [$block findNet $port]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
  }
}
puts "ECO: [llength $trimmed] hold buffers taken off [join $trimmed_inputs {, }]: [join $trimmed {, }]"

# The merge's view times these inputs at its pins, where it left 151.9 ps of
# setup slack on desc_ready, but flat timing continues through the merge's
# input buffer to the enable of an early clock gate, and missed by 0.9 ps
# after the hold repair had put two buffers back on that input (run
# make-signoff-1). So once the repair is done, every buffer between such a
# port and the merge takes its SLVT twin, which has the same footprint and
# pins. A chain whose hold slack at the merge pin would go below zero keeps
# its hold buffers as they are.
proc input_chain {port} {
  set block [ord::get_db_block]
  set chain {}
  set net [$block findNet $port]
  while {$net ne "NULL"} {
    set loads [input_loads $net]
    if {[llength $loads] != 1} {
      puts "ECO: $port branches to [llength $loads] loads at [$net getName], its buffers keep their masters"
      return {}
    }
    set inst [[lindex $loads 0] getInst]
    if {[$inst isBlock]} {
      return [list $chain [lindex $loads 0]]
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      puts "ECO: $port reaches [$inst getName] ([[$inst getMaster] getName]) ahead of a partition, its buffers keep their masters"
      return {}
    }
    lappend chain $inst
    set net [[$inst findITerm Y] getNet]
  }
  puts "ECO: $port ends on an open buffer output"
  return {}
}

proc swap_gate_input_buffers {ports} {
  foreach port $ports {
    lassign [input_chain $port] chain pin
    if {$pin eq ""} {
      continue
    }
    set pin_name [[$pin getInst] getName]/[[$pin getMTerm] getName]
    set before_setup [get_property [get_pins $pin_name] slack_max]
    set before_hold [get_property [get_pins $pin_name] slack_min]
    set swapped {}
    foreach inst $chain {
      set master [[$inst getMaster] getName]
      if {[regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} twin]} {
        replace_cell [get_cells [$inst getName]] $twin
        lappend swapped [list [$inst getName] $master]
      }
    }
    if {[get_property [get_pins $pin_name] slack_min] < 0} {
      set kept {}
      foreach entry $swapped {
        lassign $entry name master
        if {[string match hold* $name]} {
          replace_cell [get_cells $name] $master
        } else {
          lappend kept $entry
        }
      }
      set swapped $kept
    }
    puts [format "ECO: %s to %s through %d buffers, %d taken to SLVT; setup slack %.1f to %.1f ps, hold %.1f to %.1f ps" \
      $port $pin_name [llength $chain] [llength $swapped] $before_setup \
      [get_property [get_pins $pin_name] slack_max] $before_hold [get_property [get_pins $pin_name] slack_min]]
  }
}

# HELD TXRD WIRES
# The txrd wires keep their routes through the ECO, and no row under them can
# take a repeater. A wire whose far end comes within the slew margin of the
# limit at SS gets the SLVT twin of its INVx13 driver, with the same footprint
# and pins. At the end of txrd_arrival_2/A that gave 317.2 ps in place of
# 321.7 ps in the sign-off session of run top-signoff-11. The swapped drivers
# stay locked. They are not kept from the repair with dont_touch, because the
# hold repair then fails to buffer the station flop ahead of one (RSZ-3009 on
# txrd_middle[498]_reg/QN, run top-route-21).
set slew_limit 320.0                ;# ps, as set in the placement stage
set fast_driver INVx13_ASAP7_75t_SL
set swapped {}
foreach net [$block getNets] {
  if {![regexp {^txrd_middle\\?\[(\d+)\\?\]$} [$net getName] -> bit]} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  set slew [get_property [get_pins txrd_arrival_$bit/A] slew_max]
  if {$slew >= $slew_limit - $eco_slew_margin} {
    $driver swapMaster [[ord::get_db] findMaster $fast_driver]
    dict set masters [$driver getName] $fast_driver
    lappend swapped [$net getName]
  }
}
set before [dict merge $before [dict filter [net_pins $block] script {name -} {expr {$name in $swapped}}]]
puts "ECO: [llength $swapped] txrd drivers swapped to $fast_driver"
