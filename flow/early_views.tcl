source flow/platform.tcl
set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set view_corner $::env(VIEW_CORNER)
source flow/$design/setup.tcl
set_thread_count $::env(THREADS)
source $platform_dir/liberty_suppressions.tcl

# LIBRARIES
# One corner in the session, because with several loaded every view gets the
# slow corner's clock-to-output.
read_lef $tech_lef
foreach lef [concat $cell_lefs [macro_files $macros lef]] {
  read_lef $lef
}
foreach lib [concat [cell_libs $view_corner $flavours] [macro_files $macros lib]] {
  read_liberty $lib
}
# The early views come from the globally routed database, so that the top can
# be placed and routed while the partitions are in detailed route. Their pins
# and obstructions are those of the final views.
read_db $build/5_1_grt.odb

# CONSTRAINTS
# The SDC without input drivers, which write_timing_model would count into every
# arc, and without derates and uncertainty, which the top applies to the view.
file mkdir $build/views_early
set file [open $sdc]
set lines [split [read $file] \n]
close $file
set file [open $build/views_early/$design.sdc w]
foreach line $lines {
  if {![regexp {^\s*(set_driving_cell|set_timing_derate|set_clock_uncertainty)\M} $line]} {
    puts $file $line
  }
}
close $file
read_sdc $build/views_early/$design.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -global_routing

# VIEWS
set name ${design}_[string tolower $view_corner]
write_timing_model -library_name $name -cell_name $design $build/views_early/$name.lib
if {$view_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views_early/$design.lef
}
