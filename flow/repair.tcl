source flow/open.tcl

estimate_parasitics -placement

# a buffer at every port that switches, so that no register drives a pin or is loaded by one directly;
# buffer_ports passes over scan_en, which func mode holds at 0, so that one gets its buffer by hand
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_R -buffer_name scan_en_port -net_name scan_en_buffered

repair_design
repair_timing -setup

report_design_area

global_connect

source flow/save.tcl
