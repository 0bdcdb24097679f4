# Writes a copy of a lane database with every third cell swapped to its SLVT
# twin, and enough logic off the clock tree taken out to pull utilization
# under 50%.
read_db $env(ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# SLVT
set index 0
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL twin] || [string match TAPCELL* $name]} {
    continue
  }
  if {[incr index] % 3 == 0 && [$db findMaster $twin] ne "NULL"} {
    $inst swapMaster [$db findMaster $twin]
    incr swapped
  }
}
puts "swapped $swapped cells"

# UTILIZATION
set core [$block getCoreArea]
set goal [expr {0.12 * [$core dx] * [$core dy]}]
set removed 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$removed > $goal || [$master getType] ne "CORE" || [regexp {^(SDF|DFF|ICG|TIE|DECAP|FILL)} [$master getName]]} {
    continue
  }
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} {
    continue
  }
  set removed [expr {$removed + double([$master getWidth]) * [$master getHeight]}]
  odb::dbInst_destroy $inst
}
puts [format "removed %.0f um2 of logic" [expr {$removed / $dbu / $dbu}]]
write_db $env(BAD_ODB)
