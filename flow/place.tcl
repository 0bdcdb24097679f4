source flow/load.tcl
read_db $build/3_1_global_place.odb
source flow/timing.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PORT BUFFERS
# Every port but the clock gets a buffer of its own at its pin, so that the
# top sees one known input load and one known driver on every partition pin.
# The scan ports have no load yet and get theirs from the stitch below.
buffer_ports -inputs -outputs -buffer_cell [lindex $min_buffer 0]

# SCAN CHAINS
# The flops are split into equal chains across the block's longer side. Each
# chain then runs through bands across the other side in a serpentine, starting
# at the south or west end, where the scan ports are. This runs in a session of
# its own after global placement, because instances removed in the placer's
# session left the resizer with stale pins (ORD-2018 in repair_design).
source flow/scan_stitch.tcl

# REPAIR
estimate_parasitics -placement
repair_design {*}$repair_design_args

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
set stage 3_place
source flow/report.tcl
write_db $build/3_place.odb
write_def $build/3_place.def
