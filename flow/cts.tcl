source flow/corners.tcl
read_db $build/3_place.odb
source flow/timing.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The platform's clock wire estimate is an average over the stack. The tree is
# routed on M4 to M6, and its long wires are on M5.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own, clocked well ahead of the
# registers. Their clock pins are taken off the net before the tree is built
# and hung on the register tree after it.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [sta::is_clock [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]]} {
      lappend macro_clock_pins $iterm
      $iterm disconnect
    }
  }
}

# TREE
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[$inst findITerm GCLK] getNet]
  }
}
set gated_nets [lmap net $gated_nets {$net getName}]
repair_clock_inverters
source flow/$design/clock.tcl

# Each macro clock pin gets a buffer of its own beside it, driven from the net
# above the nearest leaf that no clock gate drives. Hung on the leaf itself, a
# bank of the lane was 63 um from its buffer and saw a clock slew of 180 ps.
set macro_count 0
foreach iterm $macro_clock_pins {
  lassign [$iterm getAvgXY] - x y
  set nearest {}
  set shortest inf
  foreach leaf [$block getInsts] {
    if {![regexp {^clkbuf_leaf_\d+_(.*)$} [$leaf getName] -> root] || $root in $gated_nets} {
      continue
    }
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $shortest} {
      set shortest $distance
      set nearest $leaf
    }
  }
  set net [[$nearest findITerm A] getNet]
  $iterm connect $net
  incr macro_count
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  insert_buffer -buffer_cell $clock_root_buffer -net [$net getName] -load_pins $pin -buffer_name macro_clock_$macro_count \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  puts [format "%s/%s from %s, %.1f um from the leaf buffer" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$net getName] [expr {$shortest / double($dbu)}]]
}

# SCAN CHAINS
# The chains were stitched by location after placement. They are stitched
# again in the order of the tree's leaves, because links between flops on
# different leaves need hold buffers at FF, about two a link for the whole
# chain when stitched by location (9,600 in the lane).
source flow/scan_restitch.tcl

# INSERTION DELAY
# The port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
source flow/timing.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set insertion [mean_clock_arrival clk SS]
puts [format "insertion delay at SS %.1f ps, target %.1f ps" $insertion $clock_insertion]

# The block's insertion delay is brought up to the common target by buffers
# between the clock port and the tree, so that the top balances one value.
# The routed tree reads a block's own amount away from these placement
# parasitics, so the aim allows for it. A whole buffer moves the mean by 10
# to 33 ps, and the merge ended 10.7 ps short of its aim with the next step
# 22 ps, so each new buffer is also sized among the tree's buffers, and it
# stays only if it brings the mean nearer the aim.
set aim [expr {$clock_insertion - $clock_extraction_offset}]
if {$insertion > $aim + 5} {
  error "the tree's insertion delay is over the target by more than 5 ps"
}
proc placed_insertion {} {
  estimate_parasitics -placement
  return [mean_clock_arrival clk SS]
}
set root_load [lindex [[[$block findBTerm clk] getNet] getITerms] 0]
set delay_count 0
while {$aim - $insertion > 5.0} {
  lassign [$root_load getAvgXY] - x y
  incr delay_count
  insert_buffer -buffer_cell $clock_root_buffer -net [[[$block findBTerm clk] getNet] getName] \
    -buffer_name clock_delay_$delay_count -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set buffer [[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst]
  set previous $insertion
  set best {}
  foreach master $clock_buffers {
    $buffer swapMaster [[ord::get_db] findMaster $master]
    set value [placed_insertion]
    if {![llength $best] || abs($aim - $value) < abs($aim - [lindex $best 1])} {
      set best [list $master $value]
    }
  }
  $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  set insertion [placed_insertion]
  if {abs($aim - $insertion) >= abs($aim - $previous)} {
    set input_net [[$buffer findITerm A] getNet]
    set output_net [[$buffer findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
      if {[$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
    incr delay_count -1
    set insertion [placed_insertion]
    break
  }
  puts [format "delay buffer %d: %s, %.1f ps" $delay_count [lindex $best 0] $insertion]
}
puts [format "insertion delay at SS %.1f ps after %d delay buffers" $insertion $delay_count]

# REPAIR
repair_timing -repair_tns 100 -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
set stage 4_cts
report_cts -out_file $build/reports/4_cts.cts.rpt
source flow/report.tcl
report_corners 4_cts
write_db $build/4_cts.odb
