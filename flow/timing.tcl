read_sdc $sdc
# The flow times shift and functional paths together, so that scan_en gets its
# buffer tree and the shift paths their hold repair. The scan controls are
# static in each mode, so their own paths are not timed at the functional
# period here. Sign-off holds them by case analysis in each mode.
unset_case_analysis [get_ports {scan_en scan_mode}]
set_false_path -from [get_ports {scan_en scan_mode}]
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# A long net's routed wires can be far slower than these estimates. A 107 um
# net of the merge, which the estimates passed, reached 440 ps of slew
# (run merge-signoff-6), so a block may cap the wire that repair leaves alone.
set repair_design_args {}
if {[info exists max_wire_length]} {
  lappend repair_design_args -max_wire_length $max_wire_length
}
