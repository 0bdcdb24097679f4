# Writes a copy of the globally routed top with one txrd pin on M6, two txrd_out
# pins swapped, one north station flop in the column, a lane 2 output net that
# also reaches lane 3, and two txrd wires drawn by hand: one on M7, one that
# drops to M5 for 60 um between the stations.
read_db $env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc move_pin {name layer x_low y_low x_high y_high} {
  set bterm [[ord::get_db_block] findBTerm $name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x_low $y_low $x_high $y_high
  $bpin setPlacementStatus FIRM
}

# PINS
set box [[$block findBTerm {txrd_in[7]}] getBBox]
move_pin {txrd_in[7]} [$tech findLayer M6] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
set low [[$block findBTerm {txrd_out[100]}] getBBox]
set high [[$block findBTerm {txrd_out[101]}] getBBox]
set m7 [$tech findLayer M7]
move_pin {txrd_out[100]} $m7 [$high xMin] [$high yMin] [$high xMax] [$high yMax]
move_pin {txrd_out[101]} $m7 [$low xMin] [$low yMin] [$low xMax] [$low yMax]

# STATION
set flop [$block findInst {txrd_middle\[20\]_reg}]
$flop setPlacementStatus PLACED
$flop setLocation [expr {60 * $dbu}] [expr {150 * $dbu}]

# FEEDTHROUGH
set iterm [[$block findInst u_lane3] findITerm {in_data[0]}]
set net [[[$block findInst u_lane2] findITerm {out_data[3]}] getNet]
$iterm disconnect
$iterm connect $net

# WIRES
proc draw {name segments} {
  set net [[ord::get_db_block] findNet $name]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach {layer x0 y0 x1 y1} $segments {
    $encoder newPath [[ord::get_db_tech] findLayer $layer] ROUTED
    $encoder addPoint [expr {round($x0 * 1000)}] [expr {round($y0 * 1000)}]
    $encoder addPoint [expr {round($x1 * 1000)}] [expr {round($y1 * 1000)}]
  }
  $encoder end
}
draw {txrd_middle\[5\]} {M2 29.7 196.6 31.0 196.6  M7 31.0 196.6 31.0 3.5  M2 31.0 3.5 29.4 3.5}
draw {txrd_middle\[6\]} {M2 29.9 196.6 31.2 196.6  M7 31.2 196.6 31.2 120.0  M5 31.2 120.0 31.2 60.0
  M7 31.2 60.0 31.2 3.5  M2 31.2 3.5 29.6 3.5}

write_db $env(BAD_ODB)
