source flow/platform.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set started [clock milliseconds]
set failures {}

proc step {name} {
  puts [format "STEP %-12s %6.1f s" $name [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc note {message} {
  puts "NOTE $message"
  set file [open $::report a]
  puts $file "NOTE $message"
  close $file
}

# The output of a command, as text. An error of the command ends the session.
proc capture {args} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  if {$status} {
    set errors [regexp -all -inline -line {^(?:Error|\[ERROR).*$} $text]
    fail "[lindex $args 0]: $message [join $errors { }]"
    finish
  }
  return $text
}

# A few names of a list, for a FAIL line
proc first {names {count 5}} {
  set shown [join [lrange $names 0 [expr {$count - 1}]] ", "]
  if {[llength $names] > $count} {
    append shown ", ..."
  }
  return $shown
}

# Writes the verdict and leaves with the exit status.
proc finish {} {
  global report mode corner failures
  step finish
  set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
  if {[info exists ::timed]} {
    set line "flat timing $mode $corner: $::timed: $verdict"
  } else {
    set line "flat timing $mode $corner: not timed: $verdict"
  }
  set file [open $report a]
  foreach message $failures {
    puts $file "FAIL $message"
  }
  puts $file $line
  close $file
  puts $line
  exit [expr {[llength $failures] ? 1 : 0}]
}

# INPUTS
# FLAT_TIMING_DEV names a folder of development inputs (LEVEL.v, LEVEL.spef),
# such as the one that scripts/flat_timing_dev.tcl writes from the placed
# databases. Its reports stay in that folder. The make target never sets it.
set inputs {}
if {[info exists ::env(FLAT_TIMING_DEV)]} {
  set out $::env(FLAT_TIMING_DEV)
  foreach level {ulrx_lane ulrx_merge ulrx_top} {
    dict set inputs $level [list $out/$level.v $out/$level.spef]
  }
} else {
  set out $build/flat_timing
  foreach level {ulrx_lane ulrx_merge ulrx_top} {
    dict set inputs $level [list $build/$level/6_final.v $build/$level/6_final.spef]
  }
}
file mkdir $out
set report $out/${mode}_$corner.rpt
set file [open $report w]
puts $file "Flat timing of ulrx_top, mode $mode, corner $corner"
if {[info exists ::env(FLAT_TIMING_DEV)]} {
  puts $file "DEVELOPMENT INPUTS from $out, not the finished levels"
}
dict for {level files} $inputs {
  puts $file "$level: [join $files {, }]"
}
close $file

if {$mode ni {func shift} || $corner ni {SS FF}} {
  fail "mode $mode at corner $corner: the mode must be func or shift and the corner SS or FF"
  finish
}
set sdc constraints/ulrx_top.$mode.sdc
set macros {fakeram_256x128 fakeram7_64x28 fakeregfile_128x64}
set libs [concat [cell_libs $corner {L SL}] [macro_files $macros lib]]
foreach path [concat {*}[dict values $inputs] $sdc $libs /opt/signoff/sdc.tcl] {
  if {![file readable $path]} {
    fail "missing file $path"
  }
}
if {[llength $failures]} {
  finish
}

# LIBRARIES
# One corner a session. The macros have a typical view only, read at both.
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]
if {[info commands ord::get_db] ne ""} {
  set_thread_count $threads
} else {
  sta::set_thread_count $threads
}
suppress_msg 1212
foreach lib $libs {
  read_liberty $lib
}
step liberty
note "[llength $libs] Liberty files of corner $corner read, the macros' typical"

# NETLISTS
# The partitions are linked as modules from their gate netlists, never as
# Liberty views, so that every path between levels is timed through cells.
# A module that is not found becomes a black box, which the check below
# reports. Every other warning of the reader or the linker fails, apart from
# OpenROAD's notice that its hierarchical link is still in development.
set messages {}
if {[info commands ord::get_db] ne ""} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs [macro_files $macros lef]] {
    read_lef $lef
  }
}
foreach level {ulrx_lane ulrx_merge ulrx_top} {
  append messages [capture read_verilog [lindex [dict get $inputs $level] 0]]
}
if {[info commands ord::get_db] ne ""} {
  append messages [capture link_design -hier ulrx_top]
} else {
  append messages [capture link_design ulrx_top]
}
foreach line [regexp -all -inline -line {^(?:Warning|Error|\[WARNING|\[ERROR).*$} $messages] {
  if {![regexp {module \S+ not found\. Creating black box|ORD-0011|LEF master (TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_S?L has no liberty cell} $line]} {
    fail "link: $line"
  }
}
step link

# LINK CHECK
# OpenROAD gives each further copy of a module its own name, such as
# ulrx_lane_u_lane1. Taps, fillers and decaps have no Liberty view and no
# pins, so they are counted apart. Every other instance without a view is a
# black box.
set partitions {u_lane0 ulrx_lane u_lane1 ulrx_lane u_lane2 ulrx_lane u_lane3 ulrx_lane u_merge ulrx_merge}
dict for {instance master} $partitions {
  set cell [get_cells -quiet $instance]
  if {$cell eq ""} {
    fail "link: partition $instance is missing from the top netlist"
  } elseif {[get_property $cell ref_name] ni [list $master ${master}_$instance] || ![get_property $cell is_hierarchical]} {
    fail "link: partition $instance is a black box, not linked as module $master"
  }
}
set physical_only 0
set black_boxes {}
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
  set instance [$iterator next]
  if {[$instance liberty_cell] ne "NULL"} {
    continue
  }
  set master [[$instance cell] name]
  set pins [$instance pin_iterator]
  set connected [$pins has_next]
  $pins finish
  if {[regexp {^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_S?L$} $master] && !$connected} {
    incr physical_only
  } else {
    lappend black_boxes "[sta::get_full_name $instance] ($master)"
  }
}
$iterator finish
if {[llength $black_boxes]} {
  fail "link: [llength $black_boxes] instances without a Liberty cell: [first $black_boxes]"
}
note "[sta::network_leaf_instance_count] leaf instances, $physical_only of them taps, fillers and decaps without timing"
if {[llength $failures]} {
  finish
}

# PARASITICS
# Each partition's SPEF is read once for every copy, at the copy's path. A
# SPEF line that names no object of the netlist fails, so does any driver
# with loads and without parasitics.
set spefs [list {} [lindex [dict get $inputs ulrx_top] 1]]
dict for {instance master} $partitions {
  lappend spefs $instance [lindex [dict get $inputs $master] 1]
}
foreach {instance spef} $spefs {
  set path [expr {$instance eq "" ? {} : [list -path $instance]}]
  set warnings [regexp -all -inline -line {^(?:Warning|Error|\[WARNING|\[ERROR).*$} [capture read_spef {*}$path $spef]]
  if {[llength $warnings]} {
    fail "parasitics: $spef at [expr {$instance eq "" ? "the top" : $instance}] has [llength $warnings] unmatched lines: [lindex $warnings 0]"
  }
}
step spef

# The report lists each driver indented by one space, and below a partly
# annotated driver the loads that its parasitics miss, by two. A driver with
# no load at all, such as an unused input port, needs no parasitics.
set annotation [capture report_parasitic_annotation -report_unannotated]
set found {}
set listed {}
set loadless {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    dict set found $kind $count
    dict set listed $kind {}
  } elseif {[regexp {^  \S+$} $line] && [info exists kind]} {
    continue
  } elseif {[regexp {^ (\S+)$} $line -> driver] && [info exists kind]} {
    set pin [sta::find_pin $driver]
    set loads 0
    if {$kind eq "unannotated" && $pin ne "NULL"} {
      set connected [$pin connected_pin_iterator]
      while {[$connected has_next]} {
        if {[[$connected next] is_load]} {
          incr loads
        }
      }
      $connected finish
    }
    if {$kind eq "unannotated" && $pin ne "NULL" && $loads == 0} {
      lappend loadless $driver
    }
    dict lappend listed $kind $driver
  } elseif {[string trim $line] ne ""} {
    fail "parasitics: unparsed line in the annotation report: $line"
  }
}
foreach kind {unannotated "partially unannotated"} {
  if {![dict exists $found $kind]} {
    fail "parasitics: the annotation report gives no count of $kind drivers"
    continue
  }
  set drivers [dict get $listed $kind]
  if {[llength $drivers] != [dict get $found $kind]} {
    fail "parasitics: the annotation report counts [dict get $found $kind] $kind drivers and lists [llength $drivers]"
  }
  if {$kind eq "unannotated"} {
    set drivers [lmap driver $drivers {expr {$driver in $loadless ? [continue] : $driver}}]
  }
  if {[llength $drivers]} {
    fail "parasitics: [llength $drivers] $kind drivers: [first $drivers]"
  }
}
if {[llength $loadless]} {
  note "[llength $loadless] drivers without loads have no parasitics: [first $loadless 20]"
}
step annotation
if {[llength $failures]} {
  finish
}

# CONSTRAINTS
# The SDC measures the port budgets from the mean clock arrival, which it
# takes from the propagated tree only once the tree is declared built. The
# macros' typical views get the 10% derate that sign-off applies to them.
set clock_tree_built 1
foreach line [regexp -all -inline -line {^(?:Warning|Error|\[WARNING|\[ERROR).*$} [capture read_sdc $sdc]] {
  fail "constraints: $line"
}

# GATED CLOCKS IN SHIFT
# With scan_en held high at the port, the constant reaches the SE pins of the
# ICG cells, where OpenSTA keeps only a conditional falling arc and leaves the
# registers behind them unclocked. In shift mode the case analysis is moved
# from the port to the ends of its buffer tree, so that every scan flop and
# any other load is held as the SDC holds it, while the gates' SE pins are
# left unknown and each gate passes its clock through the arcs of an enabled
# gate.
set gate_scan_enables {}
if {$mode eq "shift"} {
  set port [sta::find_pin scan_en]
  set value [sta::pin_case_logic_value $port]
  if {$value ni {0 1}} {
    fail "constraints: $sdc holds no value on scan_en"
    finish
  }

  # Walk through buffers and inverters
  set held {0 {} 1 {}}
  set held_lib_pins {}
  set pending [list $port $value]
  while {[llength $pending]} {
    set pending [lassign $pending driver level]
    set pins [$driver connected_pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {$pin eq $driver || ![$pin is_load] || !([$pin is_leaf] || [$pin is_top_level_port])} {
        continue
      }
      set cell [expr {[$pin is_leaf] ? [[$pin instance] liberty_cell] : "NULL"}]
      if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
        set outputs [[$pin instance] pin_iterator]
        while {[$outputs has_next]} {
          set output [$outputs next]
          if {[$output is_driver]} {
            lappend pending $output [expr {[$cell is_inverter] ? !$level : $level}]
          }
        }
        $outputs finish
        continue
      }
      set lib_pin [expr {$cell eq "NULL" ? "port" : "[$cell name]/[[$pin liberty_port] name]"}]
      if {[string match ICG*/SE $lib_pin] && $level == 1} {
        dict set gate_scan_enables [sta::get_full_name $pin] [$pin instance]
      } else {
        dict lappend held $level $pin
        dict incr held_lib_pins "$lib_pin at $level"
      }
    }
    $pins finish
  }

  # Case analysis off the port
  unset_case_analysis [get_ports scan_en]
  dict for {level pins} $held {
    if {[llength $pins]} {
      set_case_analysis $level $pins
    }
  }
  set held_loads [join [lmap {lib_pin count} $held_lib_pins {string cat "$count $lib_pin"}] ", "]
  note "scan_en held at $value on the ends of its buffer tree instead of at the port: $held_loads; the SE pins of [dict size $gate_scan_enables] clock gates left unknown"

  # Clock-gate checks
  # With SE high a gate ignores ENA, whose checks the library gives for SE low
  # only, and SE itself is steady while the chains shift. The setup and hold
  # checks of both pins are left out and the report says so.
  set gates [dict values $gate_scan_enables]
  if {[llength $gates]} {
    set_disable_timing -from CLK -to ENA $gates
    set_disable_timing -from CLK -to SE $gates
  }
  note "setup and hold checks of ENA and SE left out on [llength $gates] clock gates: with scan_en high the gate ignores ENA, and SE is steady while the chains shift"
}
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells [lmap macro $macros {string cat */ $macro}]]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells [lmap macro $macros {string cat */ $macro}]]
note "$sdc read with propagated clocks, cell delay derated to 0.90 early and 1.10 late on [join $macros {, }]"
step sdc

# UNCONSTRAINED ENDPOINTS
# Those whose checks the mode's case analysis disables are the SDC's own. In
# shift mode so are the clock gates' SE pins, whose checks are left out above.
set unconstrained [capture check_setup -verbose -unconstrained_endpoints]
set stated 0
set gate_endpoints 0
set unstated {}
foreach line [split $unconstrained \n] {
  if {[regexp {unconstrained endpoint} $line] || [string trim $line] eq ""} {
    continue
  }
  set pin [sta::find_pin [string trim $line]]
  if {$pin eq "NULL"} {
    fail "unconstrained: unparsed line in the check_setup report: $line"
    continue
  }
  set gate [dict exists $gate_scan_enables [string trim $line]]
  set checks 0
  set disabled 0
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {setup hold}} {
      incr checks
      if {[$edge is_disabled_constant] || ($gate && [$edge is_disabled_constraint])} {
        incr disabled
      }
    }
  }
  $edges finish
  if {$checks && $checks == $disabled && $gate} {
    incr gate_endpoints
  } elseif {$checks && $checks == $disabled} {
    incr stated
  } else {
    lappend unstated [string trim $line]
  }
}

# check_setup also lists an endpoint whose only paths start at an unclocked
# port, though a set_max_delay bounds them (the reset pipelines' first stage
# behind the scan-mode bypass in shift).
set bounded 0
set open {}
foreach name $unstated {
  set ends [find_timing_paths -to [sta::find_pin $name] -path_delay max]
  if {[llength $ends] && [[lindex $ends 0] is_path_delay]} {
    incr bounded
  } else {
    lappend open $name
  }
}
set unstated $open
step unconstrained
note "$stated endpoints unconstrained by the case analysis of mode $mode"
note "$bounded endpoints reached only from unclocked ports, bounded by a max delay"
if {$mode eq "shift"} {
  note "$gate_endpoints clock-gate SE pins unconstrained, their checks left out as stated above"
}
if {[llength $unstated]} {
  fail "unconstrained: [llength $unstated] endpoints: [first $unstated]"
  set file [open $report a]
  puts $file "Unconstrained endpoints\n[join $unstated \n]"
  close $file
}

# SETUP AND HOLD
sta::set_report_path_format full_clock_expanded
sta::set_report_path_fields 1 1 0 1 1 1 0 0
sta::set_report_path_digits 1
set timed {}
foreach {check side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set failing [sta::endpoint_violation_count $side]
  set summary [format "%s WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $check $worst $total $failing]
  lappend timed $summary
  if {$worst < 0} {
    fail $summary
  }
  set ends [lrange [find_timing_paths -path_delay $side -group_path_count 20 -sort_by_slack] 0 19]
  set file [open $report a]
  puts $file "\n[string toupper $check]\n$summary\n[llength $ends] worst paths follow"
  close $file
  sta::redirect_file_append_begin $report
  sta::report_path_ends $ends
  sta::redirect_file_end
  step $check
}
set timed [join $timed "; "]
finish
