set prefix $build/reports/$stage

# TIMING
tee -quiet -file $prefix.timing.rpt {
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout input_pin} -digits 1
}
tee -quiet -file $prefix.hold.rpt {
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1
}
tee -quiet -file $prefix.drv.rpt {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_cell_usage -verbose -file $prefix.cells.rpt

# SUMMARY
set summary [open $prefix.summary.rpt w]
# The summary follows the core clock. A path of the top's crossing bound (a
# set_max_delay from ring_rst_n) crashed OpenSTA when its points were read.
set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -path_group clk] 0]
puts $summary [format "setup WNS             %8.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "setup TNS             %8.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "setup failing ends    %8d of %d" [sta::endpoint_violation_count max] [sta::endpoint_count]]
puts $summary [format "hold WNS              %8.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "hold failing ends     %8d" [sta::endpoint_violation_count min]]
puts $summary [format "slew, cap, fanout     %d, %d, %d violations" [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
puts $summary "worst path            [get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
set cells {}
foreach point [get_property $path points] {
  set pin [get_property $point pin]
  if {[get_property $pin direction] eq "output" && ![$pin is_top_level_port]} {
    lappend cells [get_property [get_cells -of_objects $pin] ref_name]
  }
}
puts $summary "worst path cells      [llength $cells]: [join $cells { }]"

set groups {flops {SDF* DFF*} {clock gates} ICG* {buffers and inverters} {BUF* INV* HB* CKINV*} taps TAPCELL* ties TIE*}
set counts {}
set flavour_counts {}
set cell_area 0.0
set macro_area 0.0
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set group logic
  foreach {name patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern [$master getName]]} {
        set group $name
      }
    }
  }
  dict incr counts $group
  dict incr flavour_counts [lindex [split [$master getName] _] end]
  set cell_area [expr {$cell_area + $area}]
  incr total
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts $summary "cells                 $total"
dict for {group count} $counts {
  puts $summary [format "  %-20s%6d" $group $count]
}
dict for {flavour count} $flavour_counts {
  puts $summary [format "  %-20s%6d  %5.1f%%" "${flavour}VT" $count [expr {100.0 * $count / $total}]]
}
puts $summary [format "cell area             %8.1f um2" $cell_area]
puts $summary [format "macro area            %8.1f um2" $macro_area]
puts $summary [format "core                  %.3f x %.3f um" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $summary [format "utilization           %8.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $summary
puts [exec cat $prefix.summary.rpt]
