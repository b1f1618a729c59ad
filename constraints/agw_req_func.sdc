create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# scan_en is held low in functional mode, so the scan muxes and clock gate test pins are static
set_case_analysis 0 [get_ports scan_en]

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

# trap stream, the top's budget and 30 ps of top wire
set_input_delay {*}$outside -max 363 [get_ports {trap_tvalid trap_tdata* trap_tuser* trap_tlast}]
set_input_delay {*}$outside -min 20 [get_ports {trap_tvalid trap_tdata* trap_tuser* trap_tlast}]
set_output_delay {*}$outside -max 363 [get_ports trap_tready]
set_output_delay {*}$outside -min 0 [get_ports trap_tready]

# reply stream, the top's budget and 30 ps of top wire
set_output_delay {*}$outside -max 405 [get_ports {reply_tvalid reply_tdata* reply_tuser* reply_tlast}]
set_output_delay {*}$outside -min 0 [get_ports {reply_tvalid reply_tdata* reply_tuser* reply_tlast}]
# reply_tready enables the output registers without a port register of its own, so its path to
# them must fit in the 403 ps that the budget leaves inside the partition
set_input_delay {*}$outside -max 405 [get_ports reply_tready]
set_input_delay {*}$outside -min 20 [get_ports reply_tready]

# flood stream, the top's budget and 30 ps of top wire
set_output_delay {*}$outside -max 322 [get_ports {flood_tvalid flood_tdata* flood_tuser* flood_tlast}]
set_output_delay {*}$outside -min 0 [get_ports {flood_tvalid flood_tdata* flood_tuser* flood_tlast}]
# flood_tready enables the output registers without a port register of its own, like reply_tready
set_input_delay {*}$outside -max 322 [get_ports flood_tready]
set_input_delay {*}$outside -min 20 [get_ports flood_tready]

# lookups and configuration to the hub
set_output_delay {*}$outside -max 500 [get_ports {lkp_valid lkp_kind* lkp_tag* lkp_bank* lkp_bucket* lkp_key* cfg_*}]
set_output_delay {*}$outside -min 0 [get_ports {lkp_valid lkp_kind* lkp_tag* lkp_bank* lkp_bucket* lkp_key* cfg_*}]
set_input_delay {*}$outside -max 500 [get_ports lkp_hold]
set_input_delay {*}$outside -min 20 [get_ports lkp_hold]

# results from the hub
set_input_delay {*}$outside -max 500 [get_ports {rsp_* rst_n}]
set_input_delay {*}$outside -min 20 [get_ports {rsp_* rst_n}]

# install log SRAM at the top, on the partitions' default budget
set_output_delay {*}$outside -max 322 [get_ports {log_enable log_write log_address* log_write_data*}]
set_output_delay {*}$outside -min 0 [get_ports {log_enable log_write log_address* log_write_data*}]
set_input_delay {*}$outside -max 322 [get_ports log_read_data*]
set_input_delay {*}$outside -min 20 [get_ports log_read_data*]

# scan
set_input_delay {*}$outside -max 500 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 20 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
