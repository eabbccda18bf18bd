# LIBRARIES
foreach vt {RVT LVT} {
  foreach library [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_${vt}_TT_*]] {
    read_liberty $library
  }
}
read_liberty $::env(PORT_VIEW)

# DESIGN
read_db $::env(DATABASE)
read_sdc $::env(SDC)
read_spef $::env(SPEF)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(LAYER_RC)

# ACTIVITY
# The spine's cells switch as in the busy window of the top's workload, which the dump
# counts in its own time steps.
set log [open $::env(SIM_LOG)]
set text [read $log]
close $log
if {![regexp {FIGURE busy_start_ns ([0-9.]+)} $text -> busy_start]
    || ![regexp {FIGURE busy_end_ns ([0-9.]+)} $text -> busy_end]} {
  error "no busy window in $::env(SIM_LOG)"
}
set dump [open $::env(VCD)]
set header [read $dump 4096]
close $dump
if {![regexp {\$timescale\s*([0-9]+)\s*([munpf]?s)\s*\$end} $header -> step unit]} {
  error "no time scale in $::env(VCD)"
}
set step_ns [expr {$step * [dict get {s 1e9 ms 1e6 us 1e3 ns 1 ps 1e-3 fs 1e-6} $unit]}]
read_vcd -scope $::env(SCOPE) -begin_time [expr {round($busy_start / $step_ns)}] \
  -end_time [expr {round($busy_end / $step_ns)}] $::env(VCD)

# PARTITIONS
# Each partition draws the power of its own sign-off run.
set partitions 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "lsw_port"} continue
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(PORT_POWER_MW) * 1e-3}]
  incr partitions
}
if {$partitions != 8} {
  error "expected 8 partitions, found $partitions"
}

# DROP
# Each net is fed only at its bumps, each a source the size of its pad on the M9 straps.
set failed 0
foreach net {VDD VSS} {
  set voltages $::env(OUT)/$net.voltage.csv
  file delete -force $voltages
  analyze_power_grid -net $net -vsrc $::env(VSRC_$net) -voltage_file $voltages \
    -enable_em -em_outfile $::env(OUT)/$net.current.csv
  set ideal [expr {$net eq "VDD" ? $::env(VOLTS) : 0.0}]
  set worst -1.0
  set where ""
  set rows 0
  set csv [open $voltages]
  gets $csv
  while {[gets $csv line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] < 6 || ![string is double -strict [lindex $fields end]]} {
      error "unparsed line in $voltages: $line"
    }
    set drop [expr {abs($ideal - [lindex $fields end])}]
    if {$drop > $worst} {
      set worst $drop
      set where "[lindex $fields 0] ([lindex $fields 3], [lindex $fields 4])"
    }
    incr rows
  }
  close $csv
  if {$rows == 0} {
    error "no pins in $voltages"
  }
  set percent [expr {100.0 * $worst / $::env(VOLTS)}]
  set verdict [expr {$percent <= $::env(IR_LIMIT) ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts [format "top ir %s: %.3f%% (%.2f mV, at most %s%%) at %s over %d pins: %s" \
    $net $percent [expr {$worst * 1e3}] $::env(IR_LIMIT) $where $rows $verdict]
}
if {$failed} {
  error "top ir: FAIL"
}
puts "top ir: PASS"
