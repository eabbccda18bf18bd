set constraints [file dirname [file normalize [info script]]]

source $constraints/loden_lsw_shift.sdc
source $constraints/flat/partitions.sdc

# PARTITIONS
# Every lsw_port instance takes the partition's own crossings and register-file derates.
# Its clock file only names the clocks, each of which is the top's clock at the instance pin.
foreach instance [partition_instances lsw_port] {
  source_partition $instance [list $constraints/lsw_port/shift_clocks.sdc $constraints/lsw_port/crossings.sdc \
                                $constraints/lsw_port/derates.sdc]
}
