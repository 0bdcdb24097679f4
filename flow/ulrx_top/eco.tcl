# SCAN OUTPUT BRANCHES
# The clock tree stage has already put each scan output's buffer on its chain
# end's own net. It is done again ahead of the ECO's repair, because the repair
# after global route rebuffers these nets too (rebuffer6015 on the chain end of
# scan_out[8] in run top-route-6) and can bring a detour back.
source flow/ulrx_top/scan_outputs.tcl
puts "scan output branches: [shorten_scan_outputs $partition_chains] buffers removed"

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

# REROUTE
set eco_reroute_every_net 1

# REPAIR MARGIN
# The full reroute moved setup by up to 7.3 ps after a repair to +0.3 ps (run
# top-route-18), so setup is repaired with this margin.
set eco_setup_margin 10

# An INVx1 on reg_wdata[29] passed the 5% margin on its old wires and reached
# 325.1 ps on the new ones, over the limit of 320 (run top-signoff-9).
set eco_slew_margin 15
