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
# Early views come from the globally routed database, so that the top can be
# placed and routed while the partitions are in detailed route. Their pins are
# those of the final views, but their obstructions can end short of the
# outline where only the routed layout has shapes (0.14 um on the lane).
set early [expr {[info exists ::env(VIEW_STAGE)] && $::env(VIEW_STAGE) eq "early"}]
set folder $build/[expr {$early ? "views_early" : "views"}]
read_db $build/[expr {$early ? "5_1_grt.odb" : "6_final.odb"}]

# CONSTRAINTS
# The SDC without input drivers, which write_timing_model would count into every
# arc, and without derates and uncertainty, which the top applies to the view.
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
read_sdc $folder/$design.sdc
set_propagated_clock [all_clocks]
if {$early} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  estimate_parasitics -global_routing
} else {
  read_spef $build/6_final.spef
}

# VIEWS
set name ${design}_[string tolower $view_corner]

# The mean clock arrival at the registers, from the clk pin, for the top's tree
# and port reference. The view itself gives only the shortest and the longest
# clock path, and their midpoint stood 35 ps before the merge's mean at SS
# (273.6 against 308.9 ps, merge-route-12). The session has no driving cell on
# clk, since the top's own buffer drives the pin, so the mean reads some 20 ps
# below that of check_targets.tcl, which keeps the SDC's driving cell.
lassign [::clock_arrival::measure clk] - - means
if {[dict size $means] != 1} {
  error "no single mean clock arrival in the $view_corner session"
}
set file [open $folder/$name.insertion w]
puts $file [format %.1f [sta::time_sta_ui [lindex [dict values $means] 0]]]
close $file
write_timing_model -library_name $name -cell_name $design $folder/$name.lib
if {$view_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $folder/$design.lef
}
