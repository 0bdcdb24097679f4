# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# MODE
# Functional mode holds shift and test mode off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
# The top's build, where the partitions are timing views, defines
# ulrx_port_references (flow/ulrx_top/port_reference.tcl). It names the
# register nearest the flat mean and, once routed parasitics are read, the
# registers nearest the top's own mean at each corner. Each core port delay is
# set against every reference, so that repair meets the worst. Every other
# session uses the helper alone.
if {[info commands ulrx_port_references] ne ""} {
  set core_references [ulrx_port_references clk]
} else {
  set core_references [list [at_mean_arrival clk]]
}
set ring [at_mean_arrival ring_clk]

proc core_delay {command args} {
  global core_references
  $command {*}[lindex $core_references 0] {*}$args
  foreach reference [lrange $core_references 1 end] {
    $command {*}$reference -add_delay {*}$args
  }
}

# PHY STREAMS
set phy_inputs [get_ports {phy*_valid phy*_data* phy*_user* phy*_first phy*_last}]
core_delay set_input_delay -max 400 $phy_inputs
core_delay set_input_delay -min 0 $phy_inputs
core_delay set_output_delay -max 400 [get_ports phy*_ready]
core_delay set_output_delay -min 0 [get_ports phy*_ready]

# SHARED-BUFFER WRITE, PAGE ALLOCATION, DESCRIPTORS
core_delay set_input_delay -max 550 [get_ports {buf_wr_ready page_valid page_id* desc_ready}]
core_delay set_input_delay -min 0 [get_ports {buf_wr_ready page_valid page_id* desc_ready}]
core_delay set_output_delay -max 550 [get_ports {buf_wr_valid buf_wr_addr* buf_wr_data* page_ready desc_valid desc_data*}]
core_delay set_output_delay -min 0 [get_ports {buf_wr_valid buf_wr_addr* buf_wr_data* page_ready desc_valid desc_data*}]

# BLOCK-ACK READ
core_delay set_input_delay -max 450 [get_ports {ba_req_valid ba_req_session* ba_req_line*}]
core_delay set_input_delay -min 0 [get_ports {ba_req_valid ba_req_session* ba_req_line*}]
core_delay set_output_delay -max 450 [get_ports {ba_req_ready ba_resp_*}]
core_delay set_output_delay -min 0 [get_ports {ba_req_ready ba_resp_*}]

# PASS-THROUGH BUS
core_delay set_input_delay -max 450 [get_ports txrd_in*]
core_delay set_input_delay -min 0 [get_ports txrd_in*]
core_delay set_output_delay -max 450 [get_ports txrd_out*]
core_delay set_output_delay -min 0 [get_ports txrd_out*]

# REGISTER RING
set_input_delay {*}$ring -max 2000 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring -max 2000 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data*}]

# SCAN
# Chains 0 to 11 are clocked by clk and chain 12 by ring_clk. The budgets are
# those of the neighbouring functional ports: 400 ps on clk, 2 ns on ring_clk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
  scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
core_delay set_input_delay -max 400 $core_scan_in
core_delay set_input_delay -min 0 $core_scan_in
core_delay set_output_delay -max 400 $core_scan_out
core_delay set_output_delay -min 0 $core_scan_out
set_input_delay {*}$ring -max 2000 [get_ports {scan_in[12]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[12]}]
set_output_delay {*}$ring -max 2000 [get_ports {scan_out[12]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[12]}]

# RESETS
# Both resets are asynchronous and go only into their own synchronizers. Each
# is held to one core period and has no hold check, because its release is
# resynchronized there.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# RING TO CORE CROSSING
# The request reaches reg_block through a two-flop synchronizer. The path to
# its first stage is held to one core period, with no hold check.
set ring_request [get_pins ring_request_reg/CLK]
set request_sync [get_pins u_reg_block.u_request_sync.first_stage_reg/D]
set_max_delay 1000 -ignore_clock_latency -from $ring_request -to $request_sync
set_false_path -hold -from $ring_request -to $request_sync

# Address, write flag and write data are held by the ring node until the
# handshake ends, and reg_block samples them only after the synchronized
# request. Their paths are held to one core period, with no hold check.
set ring_held [get_pins {ring_write_reg/CLK ring_address*_reg/CLK ring_wdata*_reg/CLK}]
set core_sample [get_pins {top_valid_reg/D top_write_reg/D top_address*_reg/D top_wdata*_reg/D reg_valid*_reg/D
  reg_write*_reg/D reg_addr*_reg/D reg_wdata*_reg/D u_reg_block.unmapped_done_reg/D}]
set_max_delay 1000 -ignore_clock_latency -from $ring_held -to $core_sample
set_false_path -hold -from $ring_held -to $core_sample

# CORE TO RING CROSSING
# Acknowledge and the core's reset state reach the ring node through a
# two-flop synchronizer. The paths to its first stage are held to one core
# period, with no hold check.
set core_flags [get_pins {acknowledge_reg/CLK ring_ready_reg/CLK}]
set flag_sync [get_pins u_ring_node.u_core_sync.first_stage*_reg/D]
set_max_delay 1000 -ignore_clock_latency -from $core_flags -to $flag_sync
set_false_path -hold -from $core_flags -to $flag_sync

# The read data is held while acknowledge is set, and the ring node takes it
# only after the synchronized acknowledge. Its paths are held to one core
# period, with no hold check.
set core_read_data [get_pins read_data*_reg/CLK]
set ring_response [get_pins ring_out_data*_reg/D]
set_max_delay 1000 -ignore_clock_latency -from $core_read_data -to $ring_response
set_false_path -hold -from $core_read_data -to $ring_response
