# PORT REFERENCE OF THE TOP'S BUILD
# The port budgets count from the register nearest the mean clock arrival
# (at_mean_arrival in the SDC). Flat timing reads the flat layout, where about
# four registers in five stand inside the partitions. The top's build and its
# sign-off run see the partitions as timing views, whose registers no session
# lists, so there the mean is that of the top's own 7,159 registers: at FF some
# 25 ps earlier than the flat mean (run top-route-5, 4_cts.groups.rpt of the
# alignment trial). The top's SDC calls ulrx_port_references when it exists,
# and the top's build defines it. ulrx_port_reference names the top register
# whose arrival is nearest the flat mean at every corner, with each partition
# counted as its registers at its clk pin's arrival plus its insertion. Other
# sessions, sign-off and the flat timing among them, use at_mean_arrival
# itself.
#
# The register is chosen once, in the clock tree stage, and kept as a property
# of the block, because a later session reads the SDC before its parasitics
# and would choose from arrivals without wires.

# A partition's mean clock arrival at its registers at a corner in ps, from
# its clk pin, as its view's session measured it (flow/views.tcl)
proc view_insertion {partition corner} {
  set path [file rootname [partition_view $partition $corner]].insertion
  if {![file exists $path]} {
    error "no measured insertion of $partition at $corner ($path)"
  }
  set file [open $path]
  set text [string trim [read $file]]
  close $file
  if {![string is double -strict $text]} {
    error "unreadable insertion of $partition at $corner: $text"
  }
  return $text
}

# Registers of each partition, counted in its synthesized netlist; scan
# stitching and repair add or remove none.
proc partition_register_count {partition} {
  set file [open [file dirname $::build]/$partition/1_synth.v]
  set count [regexp -all -line {^\s*(SDF|DFF|DHL|DLL|ASYNC_DFF)\w*\s} [read $file]]
  close $file
  if {!$count} {
    error "no registers counted in the netlist of $partition"
  }
  return $count
}

proc ulrx_port_reference {clock} {
  global ulrx_register_counts
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    return [list -clock $name]
  }
  set block [ord::get_db_block]
  set property [odb::dbStringProperty_find $block "port reference $name"]
  if {$property ne "NULL"} {
    set pin [sta::find_pin [$property getValue]]
    if {$pin eq "NULL"} {
      error "ulrx_port_reference: the port reference [$property getValue] of $name is gone"
    }
    puts "port reference of $name: [$property getValue], as chosen in the clock tree stage"
    return [list -clock $name -reference_pin $pin]
  }
  set total [dict size $pins]
  set sums [dict map {corner mean} $means {expr {$mean * $total}}]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    if {![info exists ulrx_register_counts($master)]} {
      set ulrx_register_counts($master) [partition_register_count $master]
    }
    set count $ulrx_register_counts($master)
    set vertex [lindex [[sta::find_pin [$inst getName]/clk] vertices] 0]
    set arrivals [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $arrivals $name]} {
      error "no $name arrival at [$inst getName]/clk"
    }
    dict for {corner mean} $means {
      set time [expr {[dict get $arrivals $name $corner] + [sta::time_ui_sta [view_insertion $master $corner]]}]
      dict set sums $corner [expr {[dict get $sums $corner] + $count * $time}]
    }
    incr total $count
  }
  set flat [dict map {corner sum} $sums {expr {$sum / $total}}]
  # Candidates are the registers of the west fence, on the west tree. A
  # channel flop's clock comes along the partition trunk, whose long wires the
  # clock tree stage estimates on M5 and global route puts elsewhere:
  # u_top_reset_pipeline.stage[1]_reg, chosen 3.2 ps from the flat mean, read
  # 43 ps later at FF with the platform's clock wire model, and hold repair at
  # global route put 1,041 buffers on txrd_out (top-route-7).
  set ranked {}
  dict for {pin corners} $pins {
    set group [[[sta::sta_to_db_pin $pin] getInst] getGroup]
    if {$group eq "NULL" || [$group getName] ne "west"} {
      continue
    }
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} {
      continue
    }
    set off 0
    dict for {corner time} [dict get $rising $name] {
      set off [expr {max($off, abs($time - [dict get $flat $corner]))}]
    }
    lappend ranked [list $off [sta::get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    error "ulrx_port_reference: $name reaches no register upright"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  odb::dbStringProperty_create $block "port reference $name" $label
  puts [format "port reference of %s: %s, %.1f ps from the flat mean (%s)" $name $label [sta::time_sta_ui $off] \
    [join [lmap {corner time} $flat {format "%s %.1f" $corner [sta::time_sta_ui $time]}] ", "]]
  return [list -clock $name -reference_pin $pin]
}

# Sign-off times one corner a session and takes the register nearest the mean
# of the top's own registers at that corner, which at FF stood 18 ps before
# the reference chosen above (hold -17.1 ps on buf_wr_ready in sign-off where
# the build saw +3.1 ps, run top-signoff-8). Once the routed parasitics are
# read, the build therefore also counts from the register nearest the top's
# own mean at each corner, and its repair meets the worst of them.
proc ulrx_port_references {clock} {
  set references [list [ulrx_port_reference $clock]]
  if {![info exists ::port_references_per_corner] || !$::port_references_per_corner} {
    return $references
  }
  lassign [::clock_arrival::measure $clock] name pins means
  dict for {corner mean} $means {
    set nearest ""
    set distance inf
    dict for {pin corners} $pins {
      set off [expr {abs([dict get $corners $corner] - $mean)}]
      if {$off < $distance} {
        set distance $off
        set nearest $pin
      }
    }
    puts [format "port reference of %s at %s: %s, %.1f ps from the mean of the top's registers" $name $corner \
      [get_full_name $nearest] [sta::time_sta_ui $distance]]
    lappend references [list -clock $name -reference_pin $nearest]
  }
  return $references
}
