source flow/load.tcl
foreach partition $partitions {
  read_lef [partition_view $partition lef]
  read_liberty [partition_view $partition $corner]
}
read_verilog $build/1_synth.v
link_design $design
read_sdc $sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SYNTHESIS BUFFERS
# Taken out here, and placement repair buffers again by wire length and load
remove_buffers

# OUTLINE
# Two lanes and the mid channel stand in a column between the north and south
# strips, beside the merge, which spans the column. The taller of the two sets
# the column. The west region holds the top's own logic, the txrd stations
# aside, at the planned utilization, and is never narrower than planned.
set lane [[ord::get_db] findMaster ulrx_lane]
set merge [[ord::get_db] findMaster ulrx_merge]
set lane_width [expr {[$lane getWidth] / double($dbu)}]
set lane_height [expr {[$lane getHeight] / double($dbu)}]
set merge_width [expr {[$merge getWidth] / double($dbu)}]
set merge_height [expr {[$merge getHeight] / double($dbu)}]
set column_height [expr {0.27 * ceil(max(2 * $lane_height + $channel, $merge_height) / 0.27 - 1e-6)}]
set mid_channel [expr {$column_height - 2 * $lane_height}]
set die_height [expr {$column_height + 2 * $strip}]

set cell_area 0.0
set station_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set width [$master getWidth]
  if {[regexp {^DFFHQN(x\d)_} [$master getName] -> drive]} {
    set width [[[ord::get_db] findMaster [string map [list DFFHQN$drive SDFH$drive] [$master getName]]] getWidth]
  }
  set area [expr {$width * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match txrd_* [$inst getName]]} {
    set station_area [expr {$station_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set west_width [expr {max($west_minimum, $cell_area * $area_allowance / $west_utilization / $die_height)}]
set west_width [expr {0.054 * ceil($west_width / 0.054)}]
set die_width [expr {$west_width + 2 * ($lane_width + $channel) + $merge_width + $strip}]
set die_width [expr {0.054 * ceil($die_width / 0.054 - 1e-6)}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# PARTITIONS
# Lanes 0 and 2 in R0 to the north, lanes 1 and 3 mirrored to the south, so
# that every lane takes its inputs and clock from the mid channel.
proc place_partition {name x y orientation} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {[catch {place_macro -macro_name $name -location [list $x $y] -orientation $orientation} message]} {
    # A mirrored lane is put where its pins, all on M6 at 16 nm past a
    # multiple of 64 in its own frame, land on the top's M6 tracks.
    puts "WARNING place_partition: $message"
    set height [expr {[[[$block findInst $name] getMaster] getHeight] / double($dbu)}]
    set x [expr {0.048 * round($x / 0.048)}]
    set y [expr {0.032 - $height + 0.064 * round(($y + $height - 0.032) / 0.064)}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  }
  set box [[$block findInst $name] getBBox]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set north_y [expr {$strip + $column_height - $lane_height}]
set lane0 [place_partition u_lane0 $west_width $north_y R0]
set lane1 [place_partition u_lane1 [lindex $lane0 0] $strip MX]
set column_b [expr {[lindex $lane0 2] + $channel}]
set lane2 [place_partition u_lane2 $column_b $north_y R0]
set lane3 [place_partition u_lane3 [lindex $lane2 0] $strip MX]
set merge_x [expr {[lindex $lane2 2] + $channel}]
set merge_box [place_partition u_merge $merge_x $strip R0]
if {[lindex $merge_box 2] > $die_width - $strip + 0.5} {
  error "the merge ends at [lindex $merge_box 2], past the east strip"
}

set outline [open $build/reports/2_floorplan_outline.rpt w]
puts $outline [format "top cell area, stations aside  %8.1f um2" $cell_area]
puts $outline [format "txrd stations                  %8.1f um2" $station_area]
puts $outline [format "lane                           %7.3f x %7.3f um" $lane_width $lane_height]
puts $outline [format "merge                          %7.3f x %7.3f um" $merge_width $merge_height]
puts $outline [format "column                         %7.3f um high, mid channel %.3f um" $column_height $mid_channel]
puts $outline [format "west region                    %7.3f um wide" $west_width]
puts $outline [format "die                            %7.3f x %7.3f um" $die_width $die_height]
foreach name {u_lane0 u_lane1 u_lane2 u_lane3 u_merge} box [list $lane0 $lane1 $lane2 $lane3 $merge_box] {
  set inst [$block findInst $name]
  lassign $box x_low y_low x_high y_high
  puts $outline [format "%-8s %-4s x %7.3f to %7.3f, y %7.3f to %7.3f" $name [$inst getOrient] $x_low $x_high $y_low $y_high]
}
close $outline
puts [exec cat $build/reports/2_floorplan_outline.rpt]

# PASS-THROUGH PINS
# Bit 0 at the west end and ascending eastward, on the same M7 tracks at
# both edges
set x [expr {0.016 + 0.064 * ceil(($txrd_west - 0.016) / 0.064)}]
for {set bit 0} {$bit < 544} {incr bit} {
  place_pin -pin_name "txrd_in\[$bit\]" -layer M7 -location [list $x $die_height] -pin_size {0.032 0.4} -force_to_die_boundary
  place_pin -pin_name "txrd_out\[$bit\]" -layer M7 -location [list $x 0] -pin_size {0.032 0.4} -force_to_die_boundary
  set x [expr {$x + 0.064 * $txrd_tracks}]
}
set txrd_east [expr {$x - 0.064 * $txrd_tracks}]

# EAST PINS
# Each port faces its merge pin across the east strip, on the nearest M4 track
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(buf_wr|page|desc|ba)_} $name]} {
    continue
  }
  set box [[[$block findInst u_merge] findITerm $name] getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set y [expr {0.012 + 0.048 * round(($y - 0.012) / 0.048)}]
  place_pin -pin_name $name -layer M4 -location [list $die_width $y] -pin_size {0.4 0.024} -force_to_die_boundary
}

# WEST PINS
# From south to north: PHY streams 3 and 2, scan, the clock and reset at the
# middle, PHY streams 1 and 0, then the ring. Scan sits next to the mid
# channel, where the lanes' and the merge's scan pins are.
proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}
foreach {patterns low high} {
  phy3_*          0.03 0.14
  phy2_*          0.17 0.28
  scan_*          0.32 0.46
  {clk rst_n}     0.49 0.51
  phy1_*          0.55 0.66
  phy0_*          0.69 0.80
  ring_*          0.84 0.97
} {
  set_io_pin_constraint -pin_names [port_names $patterns] \
    -region left:[expr {$low * $die_height}]-[expr {$high * $die_height}] -group -order
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks \
  -exclude top:* -exclude bottom:* -exclude right:*

# ROWS AND TAPS
# The rows are cut under the partitions and their halos, so that top cells go
# only into the strips, the channels and the west region. Hard placement
# blockages would do the same, but the global placer counts each one whole
# into the fixed area of every fence and then stops.
set ::env(TAP_CELL_NAME) $tap_cell
set ::env(MACRO_ROWS_HALO_X) $partition_halo
set ::env(MACRO_ROWS_HALO_Y) $partition_halo
source $platform_dir/openRoad/tapcell.tcl

# Every row must have a tap within reach of each of its sites, short rows
# beside the partitions included.
set reach [expr {round($tap_reach * $dbu)}]
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    lassign [$inst getLocation] x y
    dict lappend taps $y [expr {$x + [[$inst getMaster] getWidth] / 2}]
  }
}
set far_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set centres {}
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {$x >= [$box xMin] && $x <= [$box xMax]} {
        lappend centres $x
      }
    }
  }
  set edge [$box xMin]
  set gaps {}
  foreach x [lsort -integer $centres] {
    lappend gaps [expr {$edge == [$box xMin] ? $x - $edge : ($x - $edge) / 2}]
    set edge $x
  }
  lappend gaps [expr {[$box xMax] - $edge}]
  if {[tcl::mathfunc::max {*}$gaps] > $reach} {
    puts "row [$row getName] at y [expr {[$box yMin] / double($dbu)}] has sites beyond $tap_reach um of a tap"
    incr far_rows
  }
}
if {$far_rows} {
  error "$far_rows rows have sites out of tap reach"
}

# SCAN FLOPS
source flow/scan_swap.tcl

# PORT BUFFERS
# A buffer on every port but the clocks. Ports under case analysis are left out
# by buffer_ports and get theirs here. They are placed beside their pins after
# global placement, so they are left unplaced until then.
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] 1
}
buffer_ports -buffer_cell [lindex $min_buffer 0]
foreach name {scan_en scan_mode} {
  set net [[$block findBTerm $name] getNet]
  insert_buffer -net [$net getName] -buffer_cell [lindex $min_buffer 0] -buffer_name ${name}_buffer
}
foreach inst [$block getInsts] {
  if {![dict exists $cells [$inst getName]]} {
    $inst setPlacementStatus UNPLACED
  }
}

# TXRD STATIONS
# Each station and its port buffers are fenced into their strip over the
# pins, the north station near the north edge and the south one near the south
# edge. The fences keep their members in and let other cells share the strip.
proc fence {name x_low y_low x_high y_high members} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x_low * $dbu)}] [expr {round($y_low * $dbu)}] \
    [expr {round($x_high * $dbu)}] [expr {round($y_high * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts "fence $name: [llength $members] cells"
}

# A flop and the inverter behind it (the kit's flops drive QN only) go
# together.
proc with_inverters {flops} {
  set cells $flops
  foreach flop $flops {
    set loads [[[$flop findITerm QN] getNet] getITerms]
    foreach iterm $loads {
      if {[$iterm isInputSignal] && [llength $loads] == 2} {
        lappend cells [$iterm getInst]
      }
    }
  }
  return $cells
}

# A station is its flops with their inverters and the port buffers of its
# edge.
proc station {flops port} {
  set block [ord::get_db_block]
  set members {}
  foreach inst [$block getInsts] {
    if {[string match $flops [$inst getName]]} {
      lappend members $inst
    }
  }
  set members [with_inverters $members]
  foreach bterm [$block getBTerms] {
    if {[string match $port [$bterm getName]]} {
      lappend members [[lindex [[$bterm getNet] getITerms] 0] getInst]
    }
  }
  return $members
}
set fence_west [expr {$txrd_west - 1.08}]
set fence_east [expr {$txrd_east + 1.08}]
fence txrd_north $fence_west [expr {[lindex $lane0 3] + $partition_halo}] $fence_east [expr {$die_height - $core_margin}] \
  [station txrd_middle* txrd_in*]
fence txrd_south $fence_west $core_margin $fence_east [expr {[lindex $lane1 1] - $partition_halo}] \
  [station txrd_out* txrd_out*]

# WEST REGION
# The top's own logic is fenced into the west region. Left out are the txrd
# stations, the port buffers of the other edges, and the reset pipelines and
# register bus copies, which are placed along the channels toward their
# partitions.
set west_members {}
set channel_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst getGroup] ne "NULL"} {
    continue
  }
  if {[regexp {_reset_pipeline\.|^merge_rst_n_reg$|^reg_(addr|wdata|valid)\[} [$inst getName]]} {
    lappend channel_flops $inst
  } else {
    dict set west_members $inst 1
  }
}
foreach inst [with_inverters $channel_flops] {
  dict unset west_members $inst
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [[$bterm getBBox] xMin] > 0 && [llength [$net getITerms]] == 1} {
    dict unset west_members [[lindex [$net getITerms] 0] getInst]
  }
}
fence west $core_margin [expr {[lindex $lane1 1] - $partition_halo}] [expr {[lindex $lane0 0] - $partition_halo}] \
  [expr {[lindex $lane0 3] + $partition_halo}] [dict keys $west_members]

report_cell_usage -verbose -file $build/reports/2_floorplan_cells.rpt
write_db $build/2_1_floorplan.odb
