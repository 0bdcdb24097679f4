# Ties and buffers left without a load
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]] && ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst getFirstOutput] getNet]
    if {$net eq "NULL" || [$net getITermCount] + [$net getBTermCount] == 1} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      set removed 1
    }
  }
}

# CHAIN CHECK
# Each chain is traced from its scan_in port through the port buffer, SI and
# QN to the buffer of its scan_out port, and together the chains must hold
# every scan flop once.
proc port_buffer_output {net} {
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    return ""
  }
  set inst [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return ""
  }
  return [[$inst getFirstOutput] getNet]
}
set traced 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set start [$block findBTerm "scan_in\[$chain\]"]
  set net [port_buffer_output [$start getNet]]
  if {$net eq ""} {
    error "scan chain $chain: [$start getName] has no buffer of its own"
  }
  set length 0
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    incr length
    if {$length > [llength $flops]} {
      error "scan chain $chain loops"
    }
    set net [[$next findITerm QN] getNet]
  }
  set end [$block findBTerm "scan_out\[$chain\]"]
  set reached 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getFirstOutput] getNet] eq [$end getNet]} {
      set reached 1
    }
  }
  if {!$reached} {
    error "scan chain $chain does not reach [$end getName]"
  }
  incr traced $length
}
if {$traced != [llength $flops]} {
  error "scan chains hold $traced of [llength $flops] scan flops"
}
puts "scan chains traced: $traced flops"
