set constraints [file dirname [file normalize [info script]]]

# Views of a block carry no driving cell: the level above brings its own drivers, and a
# driver here would be counted into every arc of the model.
source $constraints/loden_lsw/clocks.sdc

# TEST SELECT
# The timing model keeps no exception with -to, so scan_mode is held at 0, as in
# functional mode, and the reset pins reach only their synchronizers.
set_case_analysis 0 [get_ports scan_mode]
source $constraints/loden_lsw/ports.sdc
source $constraints/loden_lsw/crossings.sdc
source $constraints/loden_lsw/derates.sdc

# RESETS
# The reset pins reach only their synchronizers here, and assert them asynchronously. One
# core period bounds the spread, and a pin without a clock has no hold check.
set reset_pins [get_ports {core_rst_n lane*_rst_n hresetn}]
set_max_delay 740 -ignore_clock_latency -from $reset_pins -to [all_registers]
set_false_path -hold -from $reset_pins

# Each lane reset pin also holds its partition's slip outputs low by itself (see the
# partition's constraints), through to the slip ports. The lane reset ports enter at the
# bottom edge, up to 700 um from a slip port, and the gearbox reads slip only after the
# reset ends, which is held for at least 32 lane cycles, so 10 ns bounds the path.
set_max_delay 10000 -ignore_clock_latency -from [get_ports lane*_rst_n] -to [get_ports {phy*_rx_slip[*]}]
