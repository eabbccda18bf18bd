set constraints [file dirname [file normalize [info script]]]

source $constraints/loden_lsw/clocks.sdc

# FUNCTIONAL MODE
# Test control is held off, so the clock gates follow their enables and the reset
# synchronizers drive the registers.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source $constraints/loden_lsw/drive.sdc
source $constraints/loden_lsw/ports.sdc
source $constraints/loden_lsw/crossings.sdc
source $constraints/loden_lsw/derates.sdc

# RESETS
# The reset pins reach only their synchronizers here. Their assertion also passes through
# a synchronizer's asynchronous clear to the registers that take the synchronized reset.
# A reset is held for at least 32 lane cycles, so one lane period bounds that spread, and
# a pin without a clock has no hold check.
set reset_pins [get_ports {core_rst_n lane*_rst_n hresetn}]
set_max_delay 2560 -ignore_clock_latency -from $reset_pins -to [all_registers]
set_false_path -hold -from $reset_pins

# Each lane reset pin also holds its partition's slip outputs low by itself (see the
# partition's constraints), through to the slip ports. The lane reset ports enter at the
# bottom edge, up to 700 um from a slip port, and the gearbox reads slip only after the
# reset ends, which is held for at least 32 lane cycles, so 10 ns bounds the path.
set_max_delay 10000 -ignore_clock_latency -from [get_ports lane*_rst_n] -to [get_ports {phy*_rx_slip[*]}]

# The partitions' reset pins lead to their own reset synchronizers, which the partition
# views do not time, so the pins themselves end the reset paths at the top.
set_max_delay 2560 -ignore_clock_latency -from $reset_pins -to [get_pins {u_port*/core_rst_n u_port*/lane_rst_n}]

# SCAN PORTS
# With scan_en at 0 no scan input is selected and no scan output is read, so the scan
# ports keep only the shift period's bound here. Their wires run from the bottom edge to
# partitions up to 700 um away.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 10000 -ignore_clock_latency -to [get_ports scan_out*]
