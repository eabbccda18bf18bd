# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5/M6 straps as in the partitions, M7 to step up, and the mesh on M8 and M9
# that carries the die's current. Vias from M6 to M7 and from M8 to M9 get a cut pitch,
# because the default arrays break the cut spacing rules. M8 and M9 carry no signals, so
# they get straps of their widest (2.0 um, which needs 1.0 um to the neighbour) at 8 and
# 12.5 um. The M9 pitch divides the bump pitch, so that each rail's bumps, 50 um apart, sit
# on straps of their own net. M8 at 8 um rather than 10 took the sign-off drop at the
# partitions from 2.49% to 2.14% (trials on T8).
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 8.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 12.5 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Each partition offers its grid as M6 pins. The top's M7 straps cross them every 10.8 um,
# with one pair astride the partition's centre line (60.48 um in), where sign-off's drop
# analysis draws the partition's whole current from each M6 pin. At 21.6 um pitch the
# nearest strap stood 7 um from that line, and the 0.288 um M6 pins alone dropped the
# partitions to 5.0% VDD and 4.4% VSS.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells lsw_port -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 5.472
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}

