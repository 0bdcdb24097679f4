# ARRIVAL NET NAMES
# Placement named each txrd arrival buffer and its output net alike, which a
# Verilog netlist cannot hold (yosys stopped on txrd_arrival_0 in the gate
# simulation of run top-signoff-3). The nets take a name of their own.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  if {[regexp {^txrd_arrival_(\d+)$} [$net getName] -> bit]} {
    $net rename txrd_arrival_net_$bit
    incr renamed
  }
}
puts "txrd arrival nets renamed: $renamed"

# SCAN OUTPUT BRANCHES
# Each partition chain ends on a top flop beside its scan_out port, but repair
# at the clock tree stage buffered the flop's output as one tree with its
# functional loads, so the port branch of scan_out[8] ran to x 273 um and back
# (-61.0 ps in the functional mode, run top-route-6). The port's output buffer
# is therefore moved onto the flop's own output net, and the chain of
# single-load buffers that led to it is removed.
proc net_driver {net} {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  return $driver
}

set block [ord::get_db_block]
set removed 0
foreach chain $partition_chains {
  set port [$block findBTerm scan_out\[$chain\]]
  set output_iterm [net_driver [$port getNet]]
  if {$output_iterm eq "NULL"} {
    error "scan_out\[$chain\] has no driving cell"
  }
  set output_buffer [$output_iterm getInst]
  set input_iterm [$output_buffer findITerm A]
  set net [$input_iterm getNet]
  set chain_buffers {}
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      error "the branch of scan_out\[$chain\] has no driver"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {![string match BUF* [$master getName]] || $loads > 1} {
      break
    }
    lappend chain_buffers $inst
    set net [[$inst findITerm A] getNet]
  }
  # The net reached is the first with other loads: the flop's output or the
  # first shared buffer's. Take the flop's own net when a shared buffer stands
  # between.
  set head [[net_driver $net] getInst]
  if {![string match BUF* [[$head getMaster] getName]]} {
    set flop_net $net
  } else {
    set flop_net [[$head findITerm A] getNet]
  }
  if {![llength $chain_buffers] && $flop_net eq $net} {
    continue
  }
  $input_iterm disconnect
  foreach inst $chain_buffers {
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {![llength [$output_net getITerms]] && ![llength [$output_net getBTerms]]} {
      odb::dbNet_destroy $output_net
    }
    incr removed
  }
  $input_iterm connect $flop_net
  puts "scan_out\[$chain\]: output buffer [$output_buffer getName] on [$flop_net getName], [llength $chain_buffers] buffers removed"
}
puts "scan output branches: $removed buffers removed"

# FENCES
# New and resized cells join the fence they stand in, as in the clock tree
# stage, or detailed placement finds no legal site for those inside a fence
# (79 of 206 cells, DPL-0036, in the first ECO of run top-route-6). Only they
# join, since the other cells stay locked where they are.
source flow/ulrx_top/fences.tcl
proc eco_before_placement {} {
  global masters
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $masters [$inst getName]] || [dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  puts "repair cells moved off the partitions: [clear_partitions]"
  puts "repair cells joined to fences: [join_fences $changed] of [llength $changed]"
}
