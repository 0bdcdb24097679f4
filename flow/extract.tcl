source flow/load.tcl
if {[info exists partitions]} {
  foreach partition $partitions {
    read_lef [partition_view $partition lef]
  }
}
read_db $build/5_route.odb

# ROUTED PARASITICS
# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own, and the repair reads its SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/5_route.spef
