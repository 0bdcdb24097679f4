source flow/load.tcl
read_db $build/2_1_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M6 straps of each net are placed symmetrically about the horizontal centre
# line, a VDD strap on the line and VSS straps half a pitch away, so that R0 and
# MX copies of the block meet the top's straps alike.
set core [$block getCoreArea]
set height [expr {[$core dy] / double($dbu)}]
set vdd_offset [expr {fmod($height / 2, $strap_pitch)}]
set vss_offset [expr {fmod($height / 2 + $strap_pitch / 2, $strap_pitch)}]
set vdd_straps [expr {int(($height - 2 * $vdd_offset) / $strap_pitch + 1e-6) + 1}]
set vss_straps [expr {int(($height - 2 * $vss_offset) / $strap_pitch + 1e-6) + 1}]
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -pitch $strap_pitch -offset $vdd_offset -number_of_straps $vdd_straps -nets VDD
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -pitch $strap_pitch -offset $vss_offset -number_of_straps $vss_straps -nets VSS
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The macros' supply pins are M4 stripes, reached from the M5 straps above them.
# The cells in dense_macros get M5 straps of their own at a finer pitch, because
# the core pitch leaves a macro as short as the BSR table two or three taps on
# each of its few pins. pdngen takes the core straps off the macro and its halo,
# and the new straps land on the M6 straps that already cross it.
if {[info exists dense_macros]} {
  define_pdn_grid -name dense_macros -voltage_domains CORE -macro -cells $dense_macros -halo {2.0 2.0 2.0 2.0}
  add_pdn_stripe -grid dense_macros -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $dense_strap_pitch -offset 0.3
  add_pdn_connect -grid dense_macros -layers {M4 M5}
  add_pdn_connect -grid dense_macros -layers {M5 M6}
}
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# SYMMETRY CHECK
set die [$block getDieArea]
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M6"} {
        lappend straps [list $net [expr {[$wire yMin] + [$wire yMax]}]]
      }
    }
  }
}
foreach strap $straps {
  lassign $strap net twice_centre
  if {[list $net [expr {2 * [$die yMax] - $twice_centre}]] ni $straps} {
    error "$net M6 strap at y [expr {$twice_centre / 2.0 / $dbu}] has no mirror image"
  }
}
puts "M6 straps symmetric: [llength $straps]"
write_db $build/2_floorplan.odb
