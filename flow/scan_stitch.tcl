set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set die [$block getDieArea]
set along [expr {[$die dx] >= [$die dy] ? 0 : 1}]
set across [expr {1 - $along}]
set flops [lsort -integer -index $along $flops]
set chain_length [expr {int(ceil([llength $flops] / double($scan_chains)))}]
set band [expr {round($scan_band * $dbu)}]
set chain_report [open $build/reports/scan_chains.rpt w]

# Each scan port has a buffer of its own at its pin, as every other port.
proc place_beside_pin {buffer bterm} {
  set block [ord::get_db_block]
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set margin [$block getDbUnitsPerMicron]
  $buffer setLocation \
    [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - $margin)}] \
    [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - $margin)}]
  $buffer setPlacementStatus PLACED
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set ordered {}
  foreach flop [lrange $flops [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]] {
    set row [expr {[lindex $flop $across] / $band}]
    set key [expr {$row % 2 ? -[lindex $flop $along] : [lindex $flop $along]}]
    lappend ordered [list $row $key [lindex $flop 2]]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $ordered]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $min_buffer 0]] scan_in${chain}_buffer]
  [$buffer findITerm [lindex $min_buffer 1]] connect [$scan_in getNet]
  set previous [odb::dbNet_create $block scan_in${chain}_chain]
  [$buffer findITerm [lindex $min_buffer 2]] connect $previous
  place_beside_pin $buffer $scan_in
  foreach flop $ordered {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan]
      [$inst findITerm QN] connect $previous
    }
    puts $chain_report "$chain [$inst getName]"
  }

  # The RTL ties scan_out low, and synthesis may share one tied net between the
  # outputs. Each port gets a net of its own, driven by a buffer from the chain.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied_net [$port getNet]
  $port disconnect
  if {[$tied_net getName] eq [$port getName]} {
    $tied_net rename [$port getName]_tied
  }
  set port_net [odb::dbNet_create $block [$port getName]]
  $port connect $port_net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $min_buffer 0]] scan_out${chain}_buffer]
  [$buffer findITerm [lindex $min_buffer 1]] connect $previous
  [$buffer findITerm [lindex $min_buffer 2]] connect $port_net
  place_beside_pin $buffer $port
  puts "scan chain $chain: [llength $ordered] flops"
}
close $chain_report

source flow/scan_check.tcl
