source flow/corners.tcl
read_db $build/4_cts.odb
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# GLOBAL ROUTE
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -verbose -congestion_report_file $build/reports/5_1_grt.congestion.rpt

# REPAIR
estimate_parasitics -global_routing
repair_design {*}$repair_design_args
if {![info exists grt_hold_repair] || $grt_hold_repair} {
  repair_timing -repair_tns 100 -hold_margin $hold_margin
} else {
  repair_timing -setup -repair_tns 100
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_grt.incremental.rpt

# ANTENNAS
# The technology LEF has no antenna rules and the kit no diode cell, so this
# only confirms that there is nothing to repair.
check_antennas -report_file $build/reports/5_1_grt.antenna.rpt

estimate_parasitics -global_routing
set stage 5_1_grt
source flow/report.tcl
report_corners 5_1_grt
write_db $build/5_1_grt.odb
