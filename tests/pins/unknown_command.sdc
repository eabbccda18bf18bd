create_clock -name lane_clk -period 2560 [get_ports lane_clk]
set_input_transition 20 [all_inputs]
