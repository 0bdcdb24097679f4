source flow/load.tcl
read_db $build/2_floorplan.odb
source flow/timing.tcl

global_placement -timing_driven -routability_driven -density $place_density
if {[file exists flow/$design/global_place.tcl]} {
  source flow/$design/global_place.tcl
}
write_db $build/3_1_global_place.odb
