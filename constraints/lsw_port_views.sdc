set constraints [file dirname [file normalize [info script]]]

# Views of a block carry no driving cell: the level above brings its own drivers, and a
# driver here would be counted into every arc of the model.
source $constraints/lsw_port/clocks.sdc

# TEST SELECT
# The timing model keeps no exception with -to, so the reset pins' bounds are lost in it.
# With scan_mode free, the reset pins would then reach every register through the
# scan-mode reset mux as setup checks at the top. scan_mode is held at 0, as in functional
# mode, where the reset pins reach only their synchronizers. scan_en stays free, so that
# the model keeps the scan input arcs for shift hold at the top.
set_case_analysis 0 [get_ports scan_mode]

source $constraints/lsw_port/ports.sdc
source $constraints/lsw_port/crossings.sdc
source $constraints/lsw_port/derates.sdc

# RESETS
set reset_pins [get_ports {core_rst_n lane_rst_n}]
set_max_delay 740 -ignore_clock_latency -from $reset_pins -to [all_registers]
set_false_path -hold -from $reset_pins

# The lane reset pin also holds the slip outputs low by itself, so that the gearbox never
# sees a slip from the power-up state of the lane registers. The gearbox acts on a slip
# only after the reset ends, so the same bound as to the registers covers that path.
set_max_delay 740 -ignore_clock_latency -from [get_ports lane_rst_n] -to [get_ports {phy_rx_slip[*]}]

# SCAN ENABLE
# As in the flow: bounded by the shift period, since it is 0 in functional mode.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en]
