set constraints [file dirname [file normalize [info script]]]

source $constraints/lsw_port/clocks.sdc

# FUNCTIONAL MODE
# Test control is held off, so the clock gates follow their enables and the reset
# synchronizers drive the registers.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source $constraints/lsw_port/drive.sdc
source $constraints/lsw_port/ports.sdc
source $constraints/lsw_port/crossings.sdc
source $constraints/lsw_port/derates.sdc

# RESETS
# The reset pins reach only their synchronizers here. Their assertion also passes through
# a synchronizer's asynchronous clear to the registers that take the synchronized reset.
# A reset is held for at least 32 lane cycles, so one lane period bounds that spread, and
# a pin without a clock has no hold check.
set reset_pins [get_ports {core_rst_n lane_rst_n}]
set_max_delay 2560 -ignore_clock_latency -from $reset_pins -to [all_registers]
set_false_path -hold -from $reset_pins

# The lane reset pin also holds the slip outputs low by itself, so that the gearbox never
# sees a slip from the power-up state of the lane registers. The gearbox acts on a slip
# only after the reset ends, so the same bound as to the registers covers that path.
set_max_delay 2560 -ignore_clock_latency -from [get_ports lane_rst_n] -to [get_ports {phy_rx_slip[*]}]
