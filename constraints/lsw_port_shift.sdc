set constraints [file dirname [file normalize [info script]]]

source $constraints/lsw_port/shift_clocks.sdc

# SHIFT MODE
# Every register shifts, every clock gate is open and the reset pins reach the registers
# directly, as the tester drives them.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source $constraints/lsw_port/drive.sdc
source $constraints/lsw_port/ports.sdc
source $constraints/lsw_port/crossings.sdc
source $constraints/lsw_port/derates.sdc

# RESETS
# The tester changes the reset pins at the shift period, through the scan-mode reset mux
# to every register, so that period bounds them. They have no clock, so no hold check.
set reset_pins [get_ports {core_rst_n lane_rst_n}]
set_max_delay 10000 -ignore_clock_latency -from $reset_pins -to [all_registers]
set_false_path -hold -from $reset_pins

# The lane reset pin also holds the slip outputs low by itself, so that the gearbox never
# sees a slip from the power-up state of the lane registers. The gearbox acts on a slip
# only after the reset ends, so the same bound as to the registers covers that path.
set_max_delay 10000 -ignore_clock_latency -from [get_ports lane_rst_n] -to [get_ports {phy_rx_slip[*]}]
