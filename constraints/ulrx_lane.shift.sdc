# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Shift mode holds scan shift and test mode on.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The staging banks have a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# LANE INPUT
set_input_delay {*}$outside -max 400 [get_ports {in_valid in_data* in_user* in_first in_last in_context*}]
set_input_delay {*}$outside -min 0 [get_ports {in_valid in_data* in_user* in_first in_last in_context*}]
set_output_delay {*}$outside -max 600 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# LANE BUS
set_output_delay {*}$outside -max 550 [get_ports {out_valid out_tag* out_data*}]
set_output_delay {*}$outside -min 0 [get_ports {out_valid out_tag* out_data*}]
set_input_delay {*}$outside -max 650 [get_ports out_credit]
set_input_delay {*}$outside -min 0 [get_ports out_credit]

# RESET
# The top's last reset pipeline stage sits beside this pin, and its flop and
# inverter take 68 ps at SS in the top's placement. The rest of the cycle is
# left for the reset tree inside, which spans the lane in six buffers.
set_input_delay {*}$outside -max 100 [get_ports rst_n]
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
