# Writes a copy of a partition with the tenth flop of chain 0 taken off the
# chain and the twentieth flop of chain 1 held out of shift (SE tied low).
read_db $env(ODB)
set block [ord::get_db_block]

# Port and hold buffers may sit between the flops of a chain.
proc chain_flops {block chain count} {
  set nets [list [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set flops {}
  while {[llength $flops] < $count && [llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
        set nets [list [[$inst findITerm QN] getNet]]
        break
      }
      if {[string match BUF* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
        lappend nets [[$inst getFirstOutput] getNet]
      }
    }
  }
  if {[llength $flops] < $count} {
    error "chain $chain ends after [llength $flops] flops"
  }
  return $flops
}

# DROPPED FLOP
set flops [chain_flops $block 0 11]
set dropped [lindex $flops 9]
set feed [[$dropped findITerm SI] getNet]
set after [[lindex $flops 10] findITerm SI]
$after disconnect
$after connect $feed
[$dropped findITerm SI] disconnect
puts "dropped [$dropped getName]"

# SHIFT ENABLE LOW
set held [lindex [chain_flops $block 1 20] 19]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_fault_tie]
set low [odb::dbNet_create $block scan_fault_low]
[$tie findITerm L] connect $low
[$held findITerm SE] disconnect
[$held findITerm SE] connect $low
puts "shift enable low on [$held getName]"

write_db $env(BAD_ODB)
