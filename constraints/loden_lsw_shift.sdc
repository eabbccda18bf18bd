set constraints [file dirname [file normalize [info script]]]

source $constraints/loden_lsw/shift_clocks.sdc

# SHIFT MODE
# Every register shifts, every clock gate is open and the reset pins reach the registers
# directly, as the tester drives them.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source $constraints/loden_lsw/drive.sdc
source $constraints/loden_lsw/ports.sdc
source $constraints/loden_lsw/crossings.sdc
source $constraints/loden_lsw/derates.sdc

# RESETS
# The tester changes the reset pins at the shift period, through the scan-mode reset mux
# to every register, so that period bounds them. They have no clock, so no hold check.
set reset_pins [get_ports {core_rst_n lane*_rst_n hresetn}]
set_max_delay 10000 -ignore_clock_latency -from $reset_pins -to [all_registers]
set_false_path -hold -from $reset_pins

# Each lane reset pin also holds its partition's slip outputs low by itself (see the
# partition's constraints), through to the slip ports.
set_max_delay 10000 -ignore_clock_latency -from [get_ports lane*_rst_n] -to [get_ports {phy*_rx_slip[*]}]

# The partitions' reset pins lead to their own reset synchronizers, which the partition
# views do not time, so the pins themselves end the reset paths at the top.
set_max_delay 10000 -ignore_clock_latency -from $reset_pins -to [get_pins {u_port*/core_rst_n u_port*/lane_rst_n}]
