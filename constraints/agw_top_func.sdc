create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# scan_en is held low in functional mode, so the scan muxes and clock gate test pins are static
set_case_analysis 0 [get_ports scan_en]

# ocv
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# trap stream
set_input_delay {*}$outside -max 333 [get_ports {trap_tvalid trap_tdata* trap_tuser* trap_tlast}]
set_input_delay {*}$outside -min 20 [get_ports {trap_tvalid trap_tdata* trap_tuser* trap_tlast}]
set_output_delay {*}$outside -max 333 [get_ports trap_tready]
set_output_delay {*}$outside -min 0 [get_ports trap_tready]

# reply stream
set_output_delay {*}$outside -max 375 [get_ports {reply_tvalid reply_tdata* reply_tuser* reply_tlast}]
set_output_delay {*}$outside -min 0 [get_ports {reply_tvalid reply_tdata* reply_tuser* reply_tlast}]
set_input_delay {*}$outside -max 375 [get_ports reply_tready]
set_input_delay {*}$outside -min 20 [get_ports reply_tready]

# learn port
set_input_delay {*}$outside -max 458 [get_ports {learn_valid learn_data*}]
set_input_delay {*}$outside -min 20 [get_ports {learn_valid learn_data*}]
set_output_delay {*}$outside -max 458 [get_ports learn_ready]
set_output_delay {*}$outside -min 0 [get_ports learn_ready]

# flood stream
set_output_delay {*}$outside -max 292 [get_ports {flood_tvalid flood_tdata* flood_tuser* flood_tlast}]
set_output_delay {*}$outside -min 0 [get_ports {flood_tvalid flood_tdata* flood_tuser* flood_tlast}]
set_input_delay {*}$outside -max 292 [get_ports flood_tready]
set_input_delay {*}$outside -min 20 [get_ports flood_tready]

# reset and scan
set_input_delay {*}$outside -max 417 [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -min 20 [get_ports {rst_n scan_en scan_in*}]
set_output_delay {*}$outside -max 417 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
