set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set reports $::env(REPORTS)

# LIBRARIES
foreach vt {RVT LVT} {
  foreach lib [lsort [glob $libraries/asap7sc7p5t_*_${vt}_TT_*]] {
    read_liberty $lib
  }
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

# DESIGN
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_sdc $::env(SDC)
read_spef $::env(SPEF)
report_parasitic_annotation > $reports/parasitics.rpt
puts "nets [llength [get_nets *]]"

# ACTIVITY AND POWER
# Each read_vcd replaces the activity of every pin that the dump names, so the windows can
# share one session.
foreach {window from to} $::env(WINDOWS) {
  read_vcd -scope $::env(SCOPE) -begin_time $from -end_time $to -nets $::env(VCD)
  report_activity_annotation > $reports/${window}_activity.rpt
  report_power -format json -digits 6 > $reports/${window}_power.json
  report_power -digits 4 > $reports/${window}_power.rpt
}
