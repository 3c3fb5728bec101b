# CORE_CLK
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# MODE
# Scan shift at 100 MHz. Scan enable is held high, which also forces every clock gate on through its test enable.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# ELECTRICAL
set_max_fanout 24 [current_design]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# The functional budgets hold in shift too. The scan ports carry the tester's 2 ns at the top's pins plus up to 1 ns
# for the top's path across the array.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# sample interface
set_input_delay {*}$outside -max 600 [get_ports {sample_valid sample_sob sample_eob sample_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {sample_valid sample_sob sample_eob sample_data[*]}]

# exchange interface
set_input_delay {*}$outside -max 400 [get_ports {xin_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {xin_data[*]}]
set_output_delay {*}$outside -max 400 [get_ports {xout_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {xout_data[*]}]

# drain chain
set_input_delay {*}$outside -max 500 [get_ports {drain_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {drain_in[*]}]
set_input_delay {*}$outside -max 600 [get_ports drain_shift]
set_input_delay {*}$outside -min 0 [get_ports drain_shift]
set_output_delay {*}$outside -max 500 [get_ports {drain_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {drain_out[*]}]

# control
set_input_delay {*}$outside -max 600 [get_ports {core_rst_n beam_shift[*]}]
set_input_delay {*}$outside -min 0 [get_ports {core_rst_n beam_shift[*]}]
set_input_delay {*}$outside -max 200 [get_ports {tile_pos[*]}]
set_input_delay {*}$outside -min 0 [get_ports {tile_pos[*]}]

# scan
set_input_delay {*}$outside -max 3000 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
