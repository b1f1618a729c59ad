create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# scan_en is held low in functional mode, so the scan muxes and clock gate test pins are static
set_case_analysis 0 [get_ports scan_en]

# ocv
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# commands from the hub
set_input_delay {*}$outside -max 500 [get_ports {cmd_* rst_n}]
set_input_delay {*}$outside -min 20 [get_ports {cmd_* rst_n}]

# results to the hub
set_output_delay {*}$outside -max 500 [get_ports res_*]
set_output_delay {*}$outside -min 0 [get_ports res_*]

# scan
set_input_delay {*}$outside -max 500 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 20 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
