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
# Each chain is traced from its scan_in port through SI and QN to its scan_out
# port, and together the chains must hold every scan flop once.
set traced 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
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
