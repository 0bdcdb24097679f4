source flow/platform.tcl
set design $::env(DESIGN)
set build $::env(BUILD_DIR)
source flow/$design/setup.tcl
file mkdir $build/reports

# A block's ECO may time more corners than its tree and routing stages.
if {[info exists eco_stage] && [info exists eco_corners]} {
  set repair_corners $eco_corners
}
set_thread_count $::env(THREADS)
source $platform_dir/liberty_suppressions.tcl

# LIBRARIES
# The slow and fast corners are loaded together, so that repair sees setup and
# hold at once. The macros' typical views stand in at both.
read_lef $tech_lef
foreach lef [concat $cell_lefs [macro_files $macros lef]] {
  read_lef $lef
}
if {![info exists partitions]} {
  set partitions {}
}
foreach partition $partitions {
  read_lef [partition_view $partition lef]
}
define_corners {*}$repair_corners
foreach repair_corner $repair_corners {
  foreach lib [concat [cell_libs $repair_corner $flavours] [macro_files $macros lib]] {
    read_liberty -corner $repair_corner $lib
  }
  foreach partition $partitions {
    read_liberty -corner $repair_corner [partition_view $partition $repair_corner]
  }
}

# CORNER SUMMARY
# Clock arrivals are those at the registers' clock pins, and the spread between
# the earliest and the latest is the block's global skew.
proc report_corners {stage} {
  global build repair_corners
  set file [open $build/reports/$stage.corners.rpt w]
  puts $file [format "%-6s %10s %10s %10s %10s %10s %10s %10s" corner "setup WNS" "setup TNS" "hold WNS" \
    "clock min" mean max skew]
  lassign [::clock_arrival::measure clk] name pins means
  foreach repair_corner $repair_corners {
    set scene [sta::find_scene $repair_corner]
    set latencies {}
    dict for {pin corners} $pins {
      if {[dict exists $corners $repair_corner]} {
        lappend latencies [sta::time_sta_ui [dict get $corners $repair_corner]]
      }
    }
    set clock {- - - -}
    if {[llength $latencies]} {
      set low [tcl::mathfunc::min {*}$latencies]
      set high [tcl::mathfunc::max {*}$latencies]
      set mean [sta::time_sta_ui [dict get $means $repair_corner]]
      set clock [list [format %.1f $low] [format %.1f $mean] [format %.1f $high] [format %.1f [expr {$high - $low}]]]
    }
    puts $file [format "%-6s %10.1f %10.1f %10.1f %10s %10s %10s %10s" $repair_corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] {*}$clock]
  }
  close $file
  tee -quiet -file $build/reports/$stage.skew.rpt {report_clock_skew -setup}
  tee -quiet -append -file $build/reports/$stage.skew.rpt {report_clock_skew -hold}
  puts [exec cat $build/reports/$stage.corners.rpt]
}
