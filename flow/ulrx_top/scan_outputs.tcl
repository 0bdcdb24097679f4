# SCAN OUTPUT BRANCHES
# Each partition chain ends on a top flop beside its scan_out port, but repair
# buffers the flop's output as one tree with its functional loads, and the
# port's branch can then run far off and back (scan_out[8] to x 273 um, -61 ps
# in the functional mode, run top-route-6). The port's output buffer is put
# back on the flop's own net, and the buffers left without a load are removed.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc shorten_scan_outputs {chains} {
  set block [ord::get_db_block]
  set removed 0
  foreach chain $chains {
    set port [$block findBTerm scan_out\[$chain\]]
    set output_iterm [net_driver [$port getNet]]
    if {$output_iterm eq "NULL"} {
      error "scan_out\[$chain\] has no driving cell"
    }
    set output_buffer [$output_iterm getInst]
    set input_iterm [$output_buffer findITerm A]
    set branch [$input_iterm getNet]

    # Up through the buffers to the flop
    set flop_net $branch
    while {1} {
      set driver [net_driver $flop_net]
      if {$driver eq "NULL"} {
        error "the branch of scan_out\[$chain\] has no driver"
      }
      set inst [$driver getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        break
      }
      set flop_net [[$inst findITerm A] getNet]
    }
    set head [$inst getName]
    if {$flop_net eq $branch} {
      continue
    }
    $input_iterm disconnect
    $input_iterm connect $flop_net

    # Buffers left without a load
    set net $branch
    set count 0
    while {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      set buffer [[net_driver $net] getInst]
      set input_net [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      incr count
      set net $input_net
    }
    puts "scan_out\[$chain\]: [$output_buffer getName] on [$flop_net getName] from $head, $count buffers removed"
    incr removed $count
  }
  return $removed
}
