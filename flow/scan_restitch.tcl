set flops {}
set leaves {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
}

source flow/scan_order.tcl
set band [expr {round($scan_band * $dbu)}]

set chain_length [expr {int(ceil([llength $flops] / double($scan_chains)))}]
set chains {}
set chain 0
set count 0
foreach members [leaf_order $leaves $band] {
  if {$count >= ($chain + 1) * $chain_length && $chain < $scan_chains - 1} {
    incr chain
  }
  dict lappend chains $chain {*}$members
  incr count [llength $members]
}

# RECONNECT
foreach flop $flops {
  [[lindex $flop 2] findITerm SI] disconnect
}
set chain_report [open $build/reports/scan_chains.rpt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set previous [[[$block findInst scan_in${chain}_buffer] findITerm [lindex $min_buffer 2]] getNet]
  set leaf_changes 0
  set last_leaf ""
  foreach inst [dict get $chains $chain] {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan]
      [$inst findITerm QN] connect $previous
    }
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$leaf ne $last_leaf} {
      incr leaf_changes
      set last_leaf $leaf
    }
    puts $chain_report "$chain [$inst getName]"
  }
  set buffer [$block findInst scan_out${chain}_buffer]
  set input [$buffer findITerm [lindex $min_buffer 1]]
  $input disconnect
  $input connect $previous
  puts "scan chain $chain: [llength [dict get $chains $chain]] flops on $leaf_changes leaves"
}
close $chain_report

source flow/scan_check.tcl
