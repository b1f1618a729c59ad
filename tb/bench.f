tb/agw_model_pkg.sv
tb/agw_scoreboard_pkg.sv
tb/agw_stimulus_pkg.sv
tb/agw_tests_pkg.sv
tb/agw_trap_source.sv
tb/agw_learn_source.sv
tb/agw_output_sink.sv
tb/agw_tb.sv
