# CLOCK LEAF SPLITTING
# The tree builder can hang registers far apart on one leaf buffer when a gated
# clock has few sinks. In the top, one leaf of a stream's stage clock reached
# registers 88 um below its buffer and 35 um above it, and six of them saw
# 70.3 ps of clock slew at TT against 60 ps (run top-signoff-4). Registers
# further than max_distance from their leaf buffer are grouped by place, and
# each group gets a buffer of its own at its centre, fed from the leaf net.
proc split_clock_leaves {max_distance buffer_master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($max_distance * $dbu)}]
  set added 0
  foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance > $reach} {
        lappend far [list $distance $iterm $x $y]
      }
    }

    # Groups grow from the register furthest from the buffer.
    set far [lsort -integer -decreasing -index 0 $far]
    while {[llength $far]} {
      lassign [lindex $far 0] distance seed seed_x seed_y
      set group {}
      set rest {}
      foreach entry $far {
        lassign $entry distance iterm x y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach} {
          lappend group $entry
        } else {
          lappend rest $entry
        }
      }
      set far $rest
      set sum_x 0
      set sum_y 0
      set pins {}
      foreach entry $group {
        lassign $entry distance iterm x y
        incr sum_x $x
        incr sum_y $y
        lappend pins [sta::find_pin [$iterm getName]]
      }
      set centre_x [expr {double($sum_x) / [llength $group] / $dbu}]
      set centre_y [expr {double($sum_y) / [llength $group] / $dbu}]
      set name [$net getName]_split_$added
      insert_buffer -buffer_cell $buffer_master -net [sta::find_net [$net getName]] -load_pins $pins \
        -location [list $centre_x $centre_y] -buffer_name clkbuf_split_$added -net_name $name

      # The new buffer takes its input from the leaf buffer's own input, so
      # that the split registers stay at the leaf's depth. Hung on the leaf
      # net, the merge's landing registers came one stage late (40 ps at SS),
      # and their port paths then needed hold buffers for it.
      set split_buffer [[[[lindex $group 0 1] getNet] getFirstOutput] getInst]
      set split_input [$split_buffer findITerm A]
      $split_input disconnect
      $split_input connect [[[$driver getInst] findITerm A] getNet]
      puts [format "clock leaf %s: %d registers to a buffer at %.1f %.1f um" [$net getName] [llength $group] $centre_x $centre_y]
      incr added
    }
  }
  return $added
}
