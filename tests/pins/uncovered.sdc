create_clock -name lane_clk -period 2560 [get_ports lane_clk]

set lane_inputs [get_ports {phy_rx_data[*]}]
set lane_outside [at_mean_arrival lane_clk]
set_input_delay {*}$lane_outside -max 1000 $lane_inputs
set_input_delay {*}$lane_outside -min 0 $lane_inputs

# egr_data[0] is left without a budget.
set_output_delay {*}$lane_outside -max 400 [get_ports {ing_data[0]}]
set_output_delay {*}$lane_outside -min 0 [get_ports {ing_data[0]}]
