set eco_stage 1
source flow/corners.tcl

read_db $build/5_route.odb

# ROUTED PARASITICS
# From flow/extract.tcl, run in a session of its own. They are read ahead of
# the SDC, so that port references chosen there see the routed clock.
foreach repair_corner $repair_corners {
  read_spef -corner $repair_corner $build/5_route.spef
}
set ::clock_tree_built 1
set ::port_references_per_corner 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage 5_3_eco_before
source flow/report.tcl
report_corners 5_3_eco_before

# NET SNAPSHOT
# A net keeps its wires only if its pins and their cells stay where they were.
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set entries {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entries [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient] \
        [[$inst getMaster] getName]]
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}
set before [net_pins $block]

# REPAIR
# Only new and resized cells are legalized. Every other cell is locked, so that
# its wires stay valid.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# The clock nets lose the tree builder's non-default rules. In the merge's
# fourth reroute 342 of its 394 nets with such a rule kept M1 and M2 spacing
# markers against the rails through every pass (1,370 of 1,701 markers after
# the second pass, run merge-eco-4). The top's tree has no rule, and its
# reroutes converged.
set cleared_rules 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared_rules
  }
}
puts "ECO: non-default rules taken off $cleared_rules nets"
global_route -start_incremental
if {[file exists flow/$design/eco.tcl]} {
  source flow/$design/eco.tcl
}
# The reroute changes the new nets' wires, and sign-off read one scan enable
# net of the merge 5% over the slew limit at FF where the routed estimate had
# it under (run merge-signoff-10), so slew is repaired with that margin. A
# block whose every net is routed again may need more.
set slew_margin [expr {[info exists eco_slew_margin] ? $eco_slew_margin : 5}]
repair_design {*}$repair_design_args -slew_margin $slew_margin
# A block may repair setup with a margin for the moves of a full reroute.
set setup_args {}
if {[info exists eco_setup_margin]} {
  lappend setup_args -setup_margin $eco_setup_margin
}
repair_timing -setup -repair_tns 100 -skip_last_gasp {*}$setup_args
# A block may keep hold buffers off paths with little setup slack. The
# merge's hold repair put a buffer between desc_ready and its first hold
# buffer, the reroute placed it some way off the port, and the path to the
# descriptor buffer's gate went from +27.8 to -33.9 ps (run merge-route-13).
set hold_args {}
if {[info exists eco_hold_setup_margin]} {
  lappend hold_args -setup_margin $eco_hold_setup_margin
}
repair_timing -hold -hold_margin $hold_margin {*}$hold_args

# HOLD ENDPOINTS LEFT
# The hold repair can stop with endpoints under its margin (RSZ-0064). In the
# top it left txrd_out[173]_reg/D, whose path had 778 ps of setup slack, and
# sign-off read -3.4 ps there (top-signoff-10). Such an endpoint, when its
# setup slack is ample, gets delay buffers in front of its pin.
set hold_buffer BUFx2_ASAP7_75t_L
set hold_setup_floor 100
set hold_fixes 0
# Path objects live only until the next search, so each corner's endpoints
# are kept by name with their worst slack.
set hold_endpoints {}
foreach repair_corner $repair_corners {
  foreach path [find_timing_paths -corner $repair_corner -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $hold_margin] {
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
dict for {endpoint hold_slack} $hold_endpoints {
  set pin [get_pins $endpoint]
  set setup_slack [get_property $pin slack_max]
  if {$setup_slack < $hold_setup_floor} {
    puts [format "ECO: %s keeps hold slack %.1f ps, setup slack %.1f ps" $endpoint $hold_slack $setup_slack]
    continue
  }
  set buffers [expr {int(($hold_margin - $hold_slack) / 10.0) + 1}]
  lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
  for {set index 0} {$index < $buffers} {incr index} {
    set name hold_endpoint_[incr hold_fixes]
    insert_buffer -buffer_cell $hold_buffer -net [get_nets -of_objects $pin] -load_pins $pin -buffer_name $name \
      -net_name ${name}_net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  puts [format "ECO: %s, hold slack %.1f ps, %d delay buffers" $endpoint $hold_slack $buffers]
}
puts "ECO: $hold_fixes delay buffers at hold endpoints left by the repair"

# REGISTER INPUTS ON NETS THAT LOST LOADS
# A flop input left on a net whose loads the repair moved behind a new buffer
# can be timed too slow here. The top's repair moved 11 of 13 loads off
# g_stream[2].u_phy_ingress.main_word[37]_reg/QN, the hold repair left the scan
# input on it above its margin, and the extracted net gave -0.7 ps at FF (run
# top-signoff-13), most likely because the net kept the routed database's
# parasitics. A block may have every flop input left on a net that lost at
# least half of its loads delayed by one buffer, where setup slack is ample.
if {[info exists eco_buffer_stale_loads] && $eco_buffer_stale_loads} {
  set stale_fixes 0
  dict for {name entries} [net_pins $block] {
    if {![dict exists $before $name]} {
      continue
    }
    set loads_before [expr {[llength [dict get $before $name]] - 1}]
    set loads_now [expr {[llength $entries] - 1}]
    if {$loads_before < 4 || 2 * $loads_now > $loads_before} {
      continue
    }
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      set pin_name [[$iterm getMTerm] getName]
      if {![[$inst getMaster] isSequential] || $pin_name ni {D SI}} {
        continue
      }
      set pin [sta::find_pin [$inst getName]/$pin_name]
      set setup_slack [get_property $pin slack_max]
      if {$setup_slack < $hold_setup_floor} {
        puts [format "ECO: %s/%s on %s keeps its place, setup slack %.1f ps" [$inst getName] $pin_name $name $setup_slack]
        continue
      }
      lassign [$inst getLocation] x y
      set buffer_name stale_load_[incr stale_fixes]
      insert_buffer -buffer_cell $hold_buffer -net [get_nets -of_objects $pin] -load_pins $pin -buffer_name $buffer_name \
        -net_name ${buffer_name}_net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      puts [format "ECO: %s/%s on %s (%d of %d loads left), one delay buffer" [$inst getName] $pin_name $name $loads_now $loads_before]
    }
  }
  puts "ECO: $stale_fixes delay buffers at flop inputs on nets that lost loads"
}

# DRIVERS OF SLOW NETS
# repair_design has no parasitics for the nets that it builds (EST-0027), and
# it left 22 pins over the slew limit on the merge's extracted wires (run
# merge-signoff-6). The drivers of nets still over it are sized up, at most
# three steps, and keep their wires' parasitics.
proc slew_violator_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set drivers [get_cells -of_objects $driver] 1
    }
  }
  return [dict keys $drivers]
}

# The next size of one family and threshold voltage, scan flops included
proc stronger_master {master} {
  global dont_use
  if {![regexp {^(.*)x(\d+)f?(_ASAP7_75t_.*)$} $master -> family size suffix]} {
    return ""
  }
  set choices {}
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {[string first ${family}x $name] != 0 || ![regexp "^x(\\d+)f?$suffix\$" [string range $name [string length $family] end] -> other]} {
        continue
      }
      if {$other <= $size} {
        continue
      }
      set barred 0
      foreach pattern $dont_use {
        if {[string match $pattern $name] && ![string match SDFH* $name]} {
          set barred 1
        }
      }
      if {!$barred} {
        lappend choices [list $other $name]
      }
    }
  }
  return [lindex [lsort -integer -index 0 $choices] 0 1]
}

# A driver that is already the strongest of its family keeps its nearer
# loads, and the farther half gets a buffer of its own at their centre. A
# BUFx24 drove 36 scan-enable pins of the merge over about 40 um at 0.371 ns
# of slew (run merge-signoff-12), and repair_design left that net alone.
proc split_far_loads {cell buffer_master} {
  set driver [get_pins -of_objects $cell -filter "direction == output"]
  set net [get_nets -of_objects $driver]
  lassign [[sta::sta_to_db_inst $cell] getLocation] driver_x driver_y
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $pin $x $y]
  }
  set loads [lsort -integer -decreasing -index 0 $loads]
  set far [lrange $loads 0 [expr {[llength $loads] / 2 - 1}]]
  if {![llength $far]} {
    return 0
  }
  set sum_x 0
  set sum_y 0
  set pins {}
  foreach entry $far {
    lassign $entry - pin x y
    incr sum_x $x
    incr sum_y $y
    lappend pins $pin
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  # Without -buffer_name, insert_buffer crashed in its name uniquifier here.
  set name slew_split_[incr ::slew_splits]
  insert_buffer -buffer_cell $buffer_master -net $net -load_pins $pins -buffer_name $name -net_name ${name}_net \
    -location [list [expr {double($sum_x) / [llength $far] / $dbu}] [expr {double($sum_y) / [llength $far] / $dbu}]]
  puts "ECO: [llength $pins] of [llength $loads] loads of [get_full_name $net] split off"
  return 1
}

set sized_drivers {}
set split_drivers {}
set slew_splits 0
set split_buffer BUFx12_ASAP7_75t_L
for {set pass 1} {$pass <= 3} {incr pass} {
  set drivers [slew_violator_drivers]
  puts "ECO: slew pass $pass, [llength $drivers] drivers"
  foreach cell $drivers {
    set master [get_property $cell ref_name]
    set stronger [stronger_master $master]
    if {$stronger eq ""} {
      set name [get_full_name $cell]
      if {[dict exists $split_drivers $name]} {
        continue
      }
      if {[split_far_loads $cell $split_buffer]} {
        dict set split_drivers $name 1
      } else {
        puts "ECO: no stronger cell than $master for $name, and one load only"
      }
      continue
    }
    replace_cell $cell $stronger
    dict set sized_drivers [get_full_name $cell] 1
  }
}
puts "ECO: [dict size $sized_drivers] drivers sized up, [dict size $split_drivers] nets split, [sta::max_slew_violation_count] slew violations left"
if {[info commands eco_before_placement] ne ""} {
  eco_before_placement
}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}

# FILL AROUND CHANGED CELLS
# Decaps and fillers are taken out only near the changed cells, so that the
# router finds every other pin with the neighbours that its first route had.
# With all of them taken out, the merge's reroute kept 712 M1 spacing
# violations through two passes and stopped on DRT-1231 at a flop with no new
# cell beside it, only the decaps gone (runs merge-eco-2 and merge-eco-3).
set fill_window [expr {round(4.0 * $dbu)}]
set fill_rows [expr {round(0.6 * $dbu)}]
set spacers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend spacers $inst
  }
}
set windows {}
foreach cell $changed {
  lassign [$cell getLocation] x y
  set cell_box [list [expr {$x - $fill_window}] [expr {$y - $fill_rows}] [expr {$x + $fill_window}] [expr {$y + $fill_rows}]]
  dict set windows [$cell getName] $cell_box
}
set cleared {}
foreach spacer $spacers {
  set box [$spacer getBBox]
  dict for {name window} $windows {
    lassign $window x0 y0 x1 y1
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
      lappend cleared $spacer
      break
    }
  }
}
foreach spacer $cleared {
  odb::dbInst_destroy $spacer
}
puts "ECO: [llength $cleared] of [llength $spacers] decaps and fillers taken out around [llength $changed] changed cells"

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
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
# A net is routed again when its pins or cells changed, and so is every net of
# a cell that abuts a new or resized one, whose pin access the new cell can
# block (DRT-1231 in run merge-eco-2). A net held with dont_touch is not,
# since its wires are the plan's. Should such a pin lose its access, the
# router's retry below routes the net again.
set after [net_pins $block]
set reroute {}
dict for {name entries} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $entries} {
    dict set reroute $name 1
  }
}
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} {
    continue
  }
  dict lappend rows [[$inst getBBox] yMin] $inst
}
set new_cells $changed
set reach [expr {round(0.5 * $dbu)}]
foreach cell $new_cells {
  set box [$cell getBBox]
  foreach neighbour [dict get $rows [$box yMin]] {
    set other [$neighbour getBBox]
    if {[$other xMax] + $reach < [$box xMin] || [$other xMin] - $reach > [$box xMax]} {
      continue
    }
    foreach iterm [$neighbour getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isDoNotTouch]} {
        dict set reroute [[$iterm getNet] getName] 1
      }
    }
  }
}
# A net that the router left with a marker is routed again too (reg_wdata[153]
# against u_lane0 on M4 after 64 passes, top-route-7).
set marker_file $build/reports/5_route.drc.rpt
if {[file exists $marker_file]} {
  set file [open $marker_file]
  set marked {}
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $file]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "the router's marker names $name, which is not a net"
    }
    if {![$net isSpecial]} {
      dict set reroute $name 1
      dict set marked $name 1
    }
  }
  close $file
  puts "ECO: [dict size $marked] nets with a router marker"
}
# A block may have every signal net routed again from its guides. In the top,
# 164 hold and repair cells among the dense west region's wires left about
# 1,450 shorts and end-of-line markers that five passes did not reduce (run
# top-route-17). Nets held with dont_touch keep their wires.
if {[info exists eco_reroute_every_net] && $eco_reroute_every_net} {
  set held_nets 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![$net isDoNotTouch]} {
      dict set reroute [$net getName] 1
    } elseif {[$net isDoNotTouch]} {
      incr held_nets
    }
  }
  puts "ECO: every signal net routed again, $held_nets held nets keep their wires"
}
foreach name [dict keys $reroute] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [llength $new_cells] new or resized cells, [dict size $reroute] nets to route"
global_route -end_incremental -congestion_report_file $build/reports/5_3_eco.congestion.rpt

# The decaps are not placed again ahead of the router, whose wires now cross
# their old places. The finishing stage fills every gap with fillers.
# Should the router still stop on a pin without an access point, that pin's
# net loses its wires and the route is run again.
for {set attempt 1} {1} {incr attempt} {
  set log $build/reports/5_3_eco.route_$attempt.log
  set status [catch {tee -file $log "detailed_route -output_drc $build/reports/5_3_eco.drc.rpt -drc_report_iter_step 1 -verbose 1"} message]
  if {!$status} {
    break
  }
  set file [open $log]
  set text [read $file]
  close $file
  if {$attempt == 3 || ![regexp {Pin (\S+) does not have access point} $text -> pin]} {
    error "detailed route, attempt $attempt: $message"
  }
  regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
  set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
  puts "ECO: $pin has no access point, [$net getName] routed again"
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
check_antennas -report_file $build/reports/5_3_eco.antenna.rpt
write_db $build/5_eco.odb
