set eco_stage 1
source flow/corners.tcl

read_db $build/5_eco.odb
foreach repair_corner $repair_corners {
  read_spef -corner $repair_corner $build/5_eco.spef
}
set ::clock_tree_built 1
set ::port_references_per_corner 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage 5_4_hold_before
source flow/report.tcl
report_corners 5_4_hold_before

# HOLD ENDPOINTS
# The ECO repairs hold on the parasitics of the routed database, and its
# reroute then moves wires that those were taken from. The router moved wires
# beside held txrd wires too, and the extracted load of txrd_middle[538] fell
# from 51.4 to 21.3 fF, so txrd_out[538] went from ample hold slack to -4.6 ps
# at SS (run top-route-22). An endpoint under this stage's margin at any
# corner, with ample setup slack, gets delay buffers at its pin, and only the
# nets around them are routed again.
set touch_margin 5.0                ;# ps
set hold_buffer BUFx2_ASAP7_75t_L
set hold_setup_floor 100            ;# ps
set hold_endpoints {}
foreach repair_corner $repair_corners {
  foreach path [find_timing_paths -corner $repair_corner -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $touch_margin] {
    set pin [$path pin]
    if {[$pin is_top_level_port]} {
      continue
    }
    set name [get_full_name $pin]
    set slack [sta::time_sta_ui [$path slack]]
    if {![dict exists $hold_endpoints $name] || $slack < [dict get $hold_endpoints $name]} {
      dict set hold_endpoints $name $slack
    }
  }
}

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

set hold_fixes 0
dict for {endpoint hold_slack} $hold_endpoints {
  set pin [get_pins $endpoint]
  set setup_slack [get_property $pin slack_max]
  if {$setup_slack < $hold_setup_floor} {
    puts [format "hold ECO: %s keeps hold slack %.1f ps, setup slack %.1f ps" $endpoint $hold_slack $setup_slack]
    continue
  }
  set buffers [expr {int(($touch_margin - $hold_slack) / 10.0) + 1}]
  lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
  for {set index 0} {$index < $buffers} {incr index} {
    set name hold_touch_[incr hold_fixes]
    insert_buffer -buffer_cell $hold_buffer -net [get_nets -of_objects $pin] -load_pins $pin -buffer_name $name \
      -net_name ${name}_net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  puts [format "hold ECO: %s, hold slack %.1f ps, setup slack %.1f ps, %d delay buffers" $endpoint $hold_slack \
    $setup_slack $buffers]
}
puts "hold ECO: $hold_fixes delay buffers"

# PLACEMENT
# The new buffers join their fences, the decaps and fillers under and beside
# them are taken out, and every other cell stays where it is.
source flow/ulrx_top/fences.tcl
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $masters [$inst getName]]} {
    lappend new_cells $inst
  }
}
join_fences $new_cells
set window [expr {round(4.0 * $dbu)}]
set rows [expr {round(0.6 * $dbu)}]
set cleared 0
foreach spacer [$block getInsts] {
  if {[[$spacer getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  set box [$spacer getBBox]
  foreach cell $new_cells {
    lassign [$cell getLocation] x y
    if {[$box xMax] >= $x - $window && [$box xMin] <= $x + $window && [$box yMax] >= $y - $rows && [$box yMin] <= $y + $rows} {
      odb::dbInst_destroy $spacer
      incr cleared
      break
    }
  }
}
puts "hold ECO: $cleared decaps and fillers taken out"
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# REROUTE
# The nets of the new buffers, and every net of a cell that abuts one, whose
# pin access the new cell can block.
set reroute {}
set reach [expr {round(0.5 * $dbu)}]
foreach cell $new_cells {
  foreach iterm [$cell getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      dict set reroute [[$iterm getNet] getName] 1
    }
  }
  set box [$cell getBBox]
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock] || [[$other getMaster] isFiller]} {
      continue
    }
    set neighbour [$other getBBox]
    if {[$neighbour yMin] != [$box yMin] || [$neighbour xMax] + $reach < [$box xMin] || [$neighbour xMin] - $reach > [$box xMax]} {
      continue
    }
    foreach iterm [$other getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isDoNotTouch]} {
        dict set reroute [[$iterm getNet] getName] 1
      }
    }
  }
}
foreach name [dict keys $reroute] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "hold ECO: [dict size $reroute] nets to route"
global_route -end_incremental -congestion_report_file $build/reports/5_4_hold.congestion.rpt

# A pin without an access point stops the router, on nets that were not
# touched too (DRT-1231 on a scan enable pin in run top-route-21). That pin's
# net loses its wires and the route is run again. The first route stops after
# 20 passes, since the markers it leaves are routed again below.
for {set attempt 1} {1} {incr attempt} {
  set log $build/reports/5_4_hold.route_$attempt.log
  set status [catch {tee -file $log "detailed_route -output_drc $build/reports/5_4_hold.drc.rpt -droute_end_iter 20 -verbose 1"} message]
  if {!$status} {
    break
  }
  set file [open $log]
  set text [read $file]
  close $file
  if {$attempt == 5 || ![regexp {Pin (\S+) does not have access point} $text -> pin]} {
    error "detailed route, attempt $attempt: $message"
  }
  regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
  set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
  puts "hold ECO: $pin has no access point, [$net getName] routed again"
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# MARKERS LEFT
# The wires around a router marker are routed again from fresh guides, over a
# window that grows with each round. Five shorts beside a scan-input buffer in
# the dense west region stayed through every pass of the first route and
# through a round with only the marked nets (trial top-hold-21).
for {set round 1} {$round <= 3} {incr round} {
  set file [open $build/reports/5_4_hold.drc.rpt]
  set text [read $file]
  close $file
  set reach [expr {round(3.0 * $round * $dbu)}]
  set windows {}
  foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    lappend windows [list [expr {round($x0 * $dbu) - $reach}] [expr {round($y0 * $dbu) - $reach}] \
      [expr {round($x1 * $dbu) + $reach}] [expr {round($y1 * $dbu) + $reach}]]
  }
  if {[regexp -all {violation type} $text] != [llength $windows]} {
    error "the router's marker file $build/reports/5_4_hold.drc.rpt has a marker without a box"
  }
  if {![llength $windows]} {
    break
  }
  set marked {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1 || [[$inst getMaster] isBlock]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getSigType] eq "SIGNAL" && $net ne "NULL" && ![$net isSpecial] && ![$net isDoNotTouch]} {
          dict set marked [$net getName] 1
        }
      }
    }
  }
  puts "hold ECO: round $round, [llength $windows] markers, [dict size $marked] nets within [expr {3 * $round}] um routed again"
  global_route -start_incremental
  foreach name [dict keys $marked] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $build/reports/5_4_hold.congestion.rpt
  detailed_route -output_drc $build/reports/5_4_hold.drc.rpt -verbose 1
}
check_antennas -report_file $build/reports/5_4_hold.antenna.rpt
write_db $build/5_hold.odb
