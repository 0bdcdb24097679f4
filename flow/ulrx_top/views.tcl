source flow/platform.tcl
set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set view_corner $::env(VIEW_CORNER)
source flow/$design/setup.tcl
set_thread_count $::env(THREADS)
source $platform_dir/liberty_suppressions.tcl

# LIBRARIES
# One corner in the session, the partitions' views at the same corner. The
# corner carries its name, which the port reference looks up in the views.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach partition $partitions {
  read_lef [partition_view $partition lef]
}
define_corners $view_corner
foreach lib [cell_libs $view_corner $flavours] {
  read_liberty -corner $view_corner $lib
}
foreach partition $partitions {
  read_liberty -corner $view_corner [partition_view $partition $view_corner]
}
read_db $build/6_final.odb

# CONSTRAINTS
# As for the partitions: no input drivers, derates or uncertainty. The port
# reference is the register that the clock tree stage chose.
set folder $build/views
file mkdir $folder
set file [open $sdc]
set lines [split [read $file] \n]
close $file
set file [open $folder/$design.sdc w]
foreach line $lines {
  if {![regexp {^\s*(set_driving_cell|set_timing_derate|set_clock_uncertainty)\M} $line]} {
    puts $file $line
  }
}
close $file
set ::clock_tree_built 1
read_spef $build/6_final.spef
read_sdc $folder/$design.sdc
set_propagated_clock [all_clocks]

# VIEWS
set name ${design}_[string tolower $view_corner]
write_timing_model -scene $view_corner -library_name $name -cell_name $design $folder/$name.lib
if {$view_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $folder/$design.lef
}
