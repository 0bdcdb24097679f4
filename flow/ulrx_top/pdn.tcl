source flow/load.tcl
foreach partition $partitions {
  read_lef [partition_view $partition lef]
  read_liberty [partition_view $partition $corner]
}
read_db $build/2_1_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5 and M6 straps as in the partitions, M7 straps that also reach
# the partitions' M6 straps, and an M8 and M9 mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing [expr {$strap_pitch / 2 - $m6_strap_width}] \
  -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing [expr {$m7_strap_pitch / 2 - $m7_strap_width}] \
  -pitch $m7_strap_pitch -offset 1.0
# The M8 straps go in VSS and VDD pairs, so that each strip, where the
# stations draw most, holds a strap of both nets.
add_pdn_stripe -grid core -layer M8 -width $mesh_strap_width -spacing $m8_pair_spacing \
  -pitch $mesh_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_strap_width -spacing [expr {$mesh_pitch / 2 - $mesh_strap_width}] \
  -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches that keep V6 and V8 within the kit's spacing rules, which the
# default via arrays break
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITION GRID
# The partitions' M6 straps are their supply pins, reached from the M7 straps.
# The core grid stops 0.9 um from a partition, inside the rows' 1.08 um halo,
# so that its M5 straps still reach the outermost rail of the rows beside it.
# A halo of 0.54 um also let M6 straps run along the lanes' pin edges, and the
# mid channel then overflowed.
set grid_halo 0.9
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partitions \
  -halo [lrepeat 4 $grid_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# TXRD KEEP-OUT
# The txrd wires take every third M7 track over their pins, so no M7 strap is
# drawn there. An M7 obstruction keeps pdngen out and is removed afterwards.
set txrd_pins {}
foreach bterm [$block getBTerms] {
  if {[string match txrd_in* [$bterm getName]]} {
    lappend txrd_pins [[$bterm getBBox] xMin] [[$bterm getBBox] xMax]
  }
}
set margin [expr {round(1.0 * $dbu)}]
set keep_out [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M7] \
  [expr {[tcl::mathfunc::min {*}$txrd_pins] - $margin}] 0 \
  [expr {[tcl::mathfunc::max {*}$txrd_pins] + $margin}] [[$block getDieArea] yMax]]

pdngen
odb::dbObstruction_destroy $keep_out

source flow/ulrx_top/column_straps.tcl
check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/2_floorplan.odb
