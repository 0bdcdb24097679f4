source flow/load.tcl
foreach partition $partitions {
  read_lef [partition_view $partition lef]
}
read_db $build/5_eco.odb

# ROUTED PARASITICS
# In a session of its own, as for the ECO, since extraction drops the
# router's patches from the database in memory.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/5_eco.spef
