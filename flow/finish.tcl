source flow/corners.tcl
read_db $build/$::env(ROUTED_DB)
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FILL
filler_placement $filler_cells
check_placement -verbose

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# DATABASE
# Both are written ahead of extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat $filler_cells $decap_cells $tap_cell] $build/6_final.v

# PARASITICS
# The kit has one set of extraction rules, read into both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef
foreach repair_corner $repair_corners {
  read_spef -corner $repair_corner $build/6_final.spef
}

set stage 6_final
source flow/report.tcl
report_corners 6_final
