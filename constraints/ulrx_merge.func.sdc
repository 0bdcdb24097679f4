# CLOCK
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Functional mode holds scan shift and test mode off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The block-ack banks, the BSR table and the descriptor queue have a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28 */fakeregfile_128x64}]

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# LANE BUSES
set_input_delay {*}$outside -max 650 [get_ports {lane*_valid lane*_tag* lane*_data*}]
set_input_delay {*}$outside -min 0 [get_ports {lane*_valid lane*_tag* lane*_data*}]
set_output_delay {*}$outside -max 550 [get_ports lane*_credit]
set_output_delay {*}$outside -min 0 [get_ports lane*_credit]

# SHARED-BUFFER WRITE, PAGE ALLOCATION, DESCRIPTORS
# The top takes 35 ps of the inputs' cycle, not 50. Its port buffer and the
# hold buffers for its own FF check took 86 ps, and flat timing missed setup
# on page_valid and buf_wr_ready by 29.7 and 22.6 ps (run flat-timing-9).
set_input_delay {*}$outside -max 615 [get_ports {buf_wr_ready page_valid page_id* desc_ready}]
set_input_delay {*}$outside -min 0 [get_ports {buf_wr_ready page_valid page_id* desc_ready}]
set_output_delay {*}$outside -max 600 [get_ports {buf_wr_valid buf_wr_addr* buf_wr_data* page_ready desc_valid desc_data*}]
set_output_delay {*}$outside -min 0 [get_ports {buf_wr_valid buf_wr_addr* buf_wr_data* page_ready desc_valid desc_data*}]

# BLOCK-ACK READ
set_input_delay {*}$outside -max 500 [get_ports {ba_req_valid ba_req_session* ba_req_line*}]
set_input_delay {*}$outside -min 0 [get_ports {ba_req_valid ba_req_session* ba_req_line*}]
set_output_delay {*}$outside -max 500 [get_ports {ba_req_ready ba_resp_valid ba_resp_data* ba_resp_start*}]
set_output_delay {*}$outside -min 0 [get_ports {ba_req_ready ba_resp_valid ba_resp_data* ba_resp_start*}]

# RESET
# The top's last reset pipeline stage sits beside this pin, so most of the cycle
# is left for the reset tree inside.
set_input_delay {*}$outside -max 200 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# REGISTER BUS
set_input_delay {*}$outside -max 600 [get_ports {reg_valid reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$outside -min 0 [get_ports {reg_valid reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$outside -max 600 [get_ports {reg_done reg_rdata*}]
set_output_delay {*}$outside -min 0 [get_ports {reg_done reg_rdata*}]

# SCAN
set_input_delay {*}$outside -max 600 [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_mode scan_in*}]
set_output_delay {*}$outside -max 600 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
