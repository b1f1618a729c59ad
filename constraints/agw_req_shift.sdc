create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# ocv
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# streams, the top's budget and 30 ps of top wire
set_input_delay {*}$outside -max 5030 [get_ports {trap_tvalid trap_tdata* trap_tuser* trap_tlast reply_tready flood_tready}]
set_input_delay {*}$outside -min 20 [get_ports {trap_tvalid trap_tdata* trap_tuser* trap_tlast reply_tready flood_tready}]
set_output_delay {*}$outside -max 5030 [get_ports {trap_tready reply_tvalid reply_tdata* reply_tuser* reply_tlast flood_tvalid flood_tdata* flood_tuser* flood_tlast}]
set_output_delay {*}$outside -min 0 [get_ports {trap_tready reply_tvalid reply_tdata* reply_tuser* reply_tlast flood_tvalid flood_tdata* flood_tuser* flood_tlast}]

# install log SRAM at the top
set_input_delay {*}$outside -max 5030 [get_ports log_read_data*]
set_input_delay {*}$outside -min 20 [get_ports log_read_data*]
set_output_delay {*}$outside -max 5030 [get_ports {log_enable log_write log_address* log_write_data*}]
set_output_delay {*}$outside -min 0 [get_ports {log_enable log_write log_address* log_write_data*}]

# hub ports, reset and scan keep 40% of the period inside the partition
set_input_delay {*}$outside -max 6000 [get_ports {lkp_hold rsp_* rst_n scan_en scan_in*}]
set_input_delay {*}$outside -min 20 [get_ports {lkp_hold rsp_* rst_n scan_en scan_in*}]
set_output_delay {*}$outside -max 6000 [get_ports {lkp_valid lkp_kind* lkp_tag* lkp_bank* lkp_bucket* lkp_key* cfg_* scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {lkp_valid lkp_kind* lkp_tag* lkp_bank* lkp_bucket* lkp_key* cfg_* scan_out*}]
