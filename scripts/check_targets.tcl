# Usage: DESIGN=level CORNER=SS|FF openroad -no_init -exit scripts/check_targets.tcl
#        MODE=compare openroad -no_init -exit scripts/check_targets.tcl

source flow/platform.tcl
set failures 0

# Each level's clock figures go to BUILD_ROOT/DESIGN/reports, where the
# comparison of the partitions reads them.
set root [expr {[info exists env(BUILD_ROOT)] ? $env(BUILD_ROOT) : "build"}]

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "PASS $message"
}

proc finish {name final} {
  global failures
  if {$failures} {
    puts "check_targets $name: $failures failures"
    exit 1
  }
  if {!$final} {
    puts "check_targets $name: estimated parasitics, no verdict"
    exit 3
  }
  puts "check_targets $name: pass"
  exit 0
}

# COMMON INSERTION
# Both partitions are clocked from one top net, so their mean insertion at SS
# must sit near one common figure.
if {[info exists env(MODE)] && $env(MODE) eq "compare"} {
  source flow/ulrx_lane/setup.tcl
  set target $clock_insertion
  set tolerance 10.0
  set final 1
  set means {}
  foreach level {ulrx_lane ulrx_merge} {
    set path $root/$level/reports/targets_ss.rpt
    if {![file exists $path]} {
      fail "$level: no clock report $path"
      continue
    }
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp -line {^parasitics\s+(\S+)} $text -> parasitics]} {
      fail "$level: $path gives no parasitics line"
      continue
    }
    if {$parasitics ne "spef"} {
      set final 0
    }
    set mean ""
    foreach line [split $text \n] {
      if {[llength $line] == 10 && [lrange $line 0 1] eq {clk SS} && [string is double -strict [lindex $line 7]]} {
        set mean [lindex $line 7]
      }
    }
    if {$mean eq ""} {
      fail "$level: $path gives no SS register mean for clk"
      continue
    }
    dict set means $level $mean
    if {abs($mean - $target) > $tolerance} {
      fail [format "%s: mean insertion %.1f ps at SS, common target %.0f +- %.0f ps (%s parasitics)" \
        $level $mean $target $tolerance $parasitics]
    } else {
      pass [format "%s: mean insertion %.1f ps at SS, common target %.0f +- %.0f ps (%s parasitics)" \
        $level $mean $target $tolerance $parasitics]
    }
  }
  if {[dict size $means] == 2} {
    puts [format "     partitions differ by %.1f ps" \
      [expr {abs([dict get $means ulrx_lane] - [dict get $means ulrx_merge])}]]
  }
  finish insertion $final
}

# SESSION
set design $env(DESIGN)
set build $root/$design
source flow/$design/setup.tcl
set corner $env(CORNER)
set odb [expr {[info exists env(ODB)] ? $env(ODB) : "$build/6_final.odb"}]
set spef [expr {[info exists env(SPEF)] ? $env(SPEF) : "$build/6_final.spef"}]

# SPEF=estimate times on parasitics estimated from the global route, for work
# on earlier databases. Such a run prints its figures but never passes.
set final [expr {$spef ne "estimate"}]

# A session that stops early must leave no figures behind for the comparison
set report_path $build/reports/targets_[string tolower $env(CORNER)].rpt
file delete $report_path
if {$corner ni {SS FF}} {
  fail "corner $corner, expected SS or FF"
  finish $design 0
}
foreach path [list $odb constraints/$design.func.sdc] {
  if {![file exists $path]} {
    fail "no $path"
  }
}
if {$final && ![file exists $spef]} {
  fail "no $spef"
}
if {$failures} {
  finish $design $final
}
source $platform_dir/liberty_suppressions.tcl

# LIBRARIES
# One corner a session, because the arrival figures of several loaded corners
# mix. Both flavours are read, so that SLVT cells are timed too.
set libs [concat [cell_libs $corner {L SL}] [macro_files $macros lib]]

# The partitions' views are those the top's flow reads, unless VIEWS names one
# folder for both (the views of an earlier top run, say).
if {[info exists partitions]} {
  foreach partition $partitions {
    if {[info exists env(VIEWS)]} {
      lappend libs $env(VIEWS)/${partition}_[string tolower $corner].lib
    } elseif {[info commands partition_view] ne ""} {
      lappend libs [partition_view $partition $corner]
    } else {
      lappend libs $root/$partition/views/${partition}_[string tolower $corner].lib
    }
  }
}
foreach lib $libs {
  if {![file exists $lib]} {
    fail "no Liberty file $lib"
  }
}
if {$failures} {
  finish $design $final
}
foreach lib $libs {
  read_liberty $lib
}
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# UTILIZATION
# Standard cells with taps, clock tree and buffers, without fill and decap,
# plus macros, over the core. The top counts its partitions as macros.
proc decap {master} {
  return [string match DECAP* [$master getName]]
}

proc tap {master} {
  return [expr {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]}]
}

set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master isFiller] || [decap $master]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[tap $master]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set figures [format "cells %.0f um2, macros %.0f um2, core %.0f um2" $cell_area $macro_area $core_area]
switch $design {
  ulrx_lane {
    set target 54.0
  }
  ulrx_merge {
    set target 52.0
  }
  default {
    set target ""
  }
}
if {$target eq ""} {
  puts [format "     %s: utilization %.1f%% (%s), no target" $design $utilization $figures]
} elseif {abs($utilization - $target) > 2.0} {
  fail [format "%s: utilization %.1f%%, target %.0f%% +- 2 (%s)" $design $utilization $target $figures]
} else {
  pass [format "%s: utilization %.1f%%, target %.0f%% +- 2 (%s)" $design $utilization $target $figures]
}

# SLVT SHARE
# Of the standard cells, without fill, decap and taps
if {$cells == 0} {
  fail "$design: no standard cells"
} else {
  set share [expr {100.0 * $slvt / $cells}]
  if {$share > 28.0} {
    fail [format "%s: SLVT %.1f%% of %d cells (%d), at most 28%%" $design $share $cells $slvt]
  } else {
    pass [format "%s: SLVT %.1f%% of %d cells (%d), at most 28%%" $design $share $cells $slvt]
  }
}

# CLOCK ARRIVAL
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
if {$final} {
  read_spef $spef
  set parasitics spef
} else {
  source $platform_dir/setRC.tcl
  if {[catch {estimate_parasitics -global_routing} message]} {
    puts "     no global route in $odb ($message), estimated from placement"
    estimate_parasitics -placement
    set parasitics placement
  } else {
    set parasitics global_route
  }
}

# Registers and macros together give the spread. The mean that the insertion
# target refers to is that at the registers alone, as mean_clock_arrival
# gives it.
set clocks {clk}
if {$design eq "ulrx_top"} {
  lappend clocks ring_clk
}
set all_sinks [::clock_arrival::latencies {}]
set macro_masters [::clock_arrival::macros]
file mkdir $build/reports
set report [open $report_path w]
puts $report "database $odb"
puts $report "parasitics $parasitics"
puts $report [format "utilization %.2f" $utilization]
puts $report [format "slvt %d %d" $slvt $cells]
puts $report "# sinks: registers and macros; register_: registers alone; ps"
puts $report [format "%-9s %-6s %8s %8s %8s %8s %12s %13s %12s %6s" clock corner min mean max skew \
  register_min register_mean register_max sinks]
foreach clock $clocks {
  if {![dict exists $all_sinks $clock]} {
    fail "$design: $clock reaches no register at $corner"
    continue
  }
  set times {}
  set register_times {}
  dict for {pin corners} [dict get $all_sinks $clock] {
    if {[dict size $corners] != 1} {
      fail "$design: [sta::get_full_name $pin] has arrivals at [dict size $corners] corners"
      continue
    }
    set time [sta::time_sta_ui [lindex [dict values $corners] 0]]
    lappend times $time
    if {[[[$pin instance] cell] name] ni $macro_masters} {
      lappend register_times $time
    }
  }
  if {![llength $register_times]} {
    fail "$design: $clock reaches no register at $corner"
    continue
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set register_low [tcl::mathfunc::min {*}$register_times]
  set register_high [tcl::mathfunc::max {*}$register_times]
  set register_mean [mean_clock_arrival $clock]
  puts $report [format "%-9s %-6s %8.1f %8.1f %8.1f %8.1f %12.1f %13.1f %12.1f %6d" $clock $corner \
    $low $mean $high [expr {$high - $low}] $register_low $register_mean $register_high [llength $times]]
  puts [format "     %s %s at %s: min %.1f, mean %.1f, max %.1f, skew %.1f ps over %d sinks, %d of them macro pins" \
    $design $clock $corner $low $mean $high [expr {$high - $low}] [llength $times] \
    [expr {[llength $times] - [llength $register_times]}]]
  puts [format "     %s %s at %s: registers alone min %.1f, mean %.1f, max %.1f, skew %.1f ps" \
    $design $clock $corner $register_low $register_mean $register_high [expr {$register_high - $register_low}]]
}
close $report

finish "$design $corner" $final
