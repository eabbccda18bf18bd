# Key-value report of the top and its partitions timed as one netlist, in one mode and at
# one corner, read by scripts/flat_gate.py. A session that fails writes no report.
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set partition $::env(PARTITION_NAME)
set lines [list "design $::env(DESIGN_NAME)" "mode $mode" "corner $corner"]

proc add {key value} {
  lappend ::lines "$key $value"
}

proc note {text} {
  lappend ::lines "note [string map {\n { }} $text]"
}

# Last number of a report line, such as a worst slack or a total.
proc reported_number {command} {
  with_output_to_variable text $command
  set number [lindex [string trim $text] end]
  if {![string is double -strict $number]} {
    error "no figure in the output of $command: $text"
  }
  return $number
}

proc ps {value} {
  format %.2f $value
}

# LIBRARIES
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
with_output_to_variable units {report_units}
if {![regexp -line {^\s*time\s+1ps\s*$} $units]} {
  error "time unit is not 1ps: $units"
}

# NETLISTS
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(DESIGN_NAME)
set instances [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $partition" *] {get_full_name $cell}]]
if {![llength $instances]} {
  error "no instance of $partition in $::env(DESIGN_NAME)"
}
add partitions [llength $instances]

# PARASITICS
# Each partition instance takes its own copy of the partition's parasitics, under its name.
read_spef $::env(TOP_SPEF)
foreach instance $instances {
  read_spef -path $instance $::env(PARTITION_SPEF)
}
# A driver without parasitics counts only where its net has a load. Unused outputs, such as
# an adder's carry that nothing reads, have no wire and are left out.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "no annotation counts in: $annotation"
}
set listed [lsearch -all -inline -regexp [split $annotation \n] {^\s+\S+$}]
if {[llength $listed] != $unannotated + $partial} {
  error "[llength $listed] driver names for $unannotated unannotated and $partial partial drivers"
}
set loaded {}
foreach name $listed {
  set driver [get_pins -quiet [string trim $name]]
  if {![llength $driver]} {
    set driver [get_ports -quiet [string trim $name]]
  }
  if {![llength $driver]} {
    error "unknown driver [string trim $name] in the annotation report"
  }
  set net [get_nets -quiet -of_objects $driver]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
    lappend loaded [string trim $name]
  }
}
add unannotated_drivers [llength $loaded]
note "[expr {[llength $listed] - [llength $loaded]}] drivers without parasitics have no load"
foreach name [lrange $loaded 0 9] {
  note "no parasitics at $name"
}

# CONSTRAINTS
# The port budgets count from the mean clock arrival, which needs the built tree.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
add sdc $::env(FLAT_SDC)

# PARTITION CONSTRAINTS
# The flat SDC sources the partition's own files under each instance. A plain top SDC
# would leave the crossings inside the partitions unbounded, so it stops the run.
if {![llength [info commands partition_exception_counts]]} {
  error "$::env(FLAT_SDC) does not constrain the partition instances"
}
set counts [partition_exception_counts]
foreach instance $instances {
  if {![dict exists $counts $instance]} {
    error "$::env(FLAT_SDC) does not constrain $instance"
  }
  add partition_exceptions_$instance [dict get $counts $instance]
}

set written [file join [file dirname $::env(FLAT_REPORT)] flat.sdc]
write_sdc -no_timestamp $written
set channel [open $written]
set exceptions [regexp -all -line {^(set_false_path|set_max_delay|set_min_delay|set_multicycle_path)\M} [read $channel]]
close $channel
add sdc_exceptions $exceptions
note "constraints as read in $written"

# SLACK
add setup_wns_ps [reported_number {report_worst_slack -max -digits 2}]
add setup_tns_ps [reported_number {report_tns -max -digits 2}]
add hold_wns_ps [reported_number {report_worst_slack -min -digits 2}]
add hold_tns_ps [reported_number {report_tns -min -digits 2}]

# WORST PATHS
# One path to an endpoint, worst first over every path group; the log gets them in full.
proc add_worst_paths {prefix count options} {
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay -group_path_count $count \
                -endpoint_path_count 1 -sort_by_slack {*}$options]
    set ranked {}
    foreach end $ends {
      lappend ranked [list [get_property $end slack] \
                        [get_full_name [get_property $end startpoint]] \
                        [get_full_name [get_property $end endpoint]]]
    }
    set ranked [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]]
    set index 0
    foreach path $ranked {
      lassign $path slack start end
      add ${prefix}${check}_path_[incr index] "[ps $slack] $start $end"
    }
    if {$index == 0} {
      add ${prefix}${check}_path_1 none
    }
    puts "WORST $prefix$check PATHS"
    report_checks -path_delay $delay -group_path_count 3 -endpoint_path_count 1 \
      -sort_by_slack -fields {slew capacitance fanout} -digits 2 {*}$options
  }
}

add_worst_paths {} 5 {}

# Paths over a partition pin, in or out of an instance or between two of them.
set partition_pins [get_pins [lmap instance $instances {string cat $instance /*}]]
add_worst_paths crossing_ 10 [list -through $partition_pins]

# CORE CLOCK LATENCY
# Every edge-triggered register on core_clk at both levels, clock gates and register files
# left out. A register's latency is midway between its early and late arrival, less the
# time of the source edge that triggers it, as in the sign-off helper's mean arrival.
set core_clock [get_clocks core_clk]
set period [get_property $core_clock period]
set latencies {}
foreach {edge start} [list ^ 0.0 v [expr {$period / 2}]] {
  set option [expr {$edge eq "^" ? "-rise_clock" : "-fall_clock"}]
  foreach pin [all_registers $option $core_clock -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_memory] || [get_property $cell is_macro] || [get_property $cell is_clock_gate]} continue
    with_output_to_variable text {report_arrival -digits 4 $pin}
    set pattern "\\(core_clk \\$edge\\) r (\\S+):(\\S+) f (\\S+):(\\S+)"
    if {![regexp $pattern $text -> rise_early rise_late fall_early fall_late]} {
      error "no core_clk arrival at [get_full_name $pin]: $text"
    }
    set found 0
    foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
      if {[string is double -strict $early] && [string is double -strict $late]} {
        lappend latencies [list [expr {($early + $late) / 2 - $start}] [get_full_name $pin]]
        set found 1
        break
      }
    }
    if {!$found} {
      error "core_clk does not reach [get_full_name $pin]: $text"
    }
  }
}
if {![llength $latencies]} {
  error "no core_clk registers"
}
set latencies [lsort -real -index 0 $latencies]
lassign [lindex $latencies 0] least least_pin
lassign [lindex $latencies end] most most_pin
set total 0.0
foreach entry $latencies {
  set total [expr {$total + [lindex $entry 0]}]
}
add core_clk_registers [llength $latencies]
add core_clk_latency_min_ps [ps $least]
add core_clk_latency_max_ps [ps $most]
add core_clk_latency_mean_ps [ps [expr {$total / [llength $latencies]}]]
add core_clk_skew_ps [ps [expr {$most - $least}]]
note "core_clk latency least at $least_pin, most at $most_pin"

# Latency by level, to tell the top's tree from a partition's.
foreach level [concat [list $::env(DESIGN_NAME)] $instances] {
  set values {}
  foreach entry $latencies {
    set owner [lindex [split [lindex $entry 1] /] 0]
    if {$owner eq $level || ($level eq $::env(DESIGN_NAME) && $owner ni $instances)} {
      lappend values [lindex $entry 0]
    }
  }
  if {![llength $values]} continue
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  note "core_clk latency $level: [llength $values] registers,\
        [ps [tcl::mathfunc::min {*}$values]] to [ps [tcl::mathfunc::max {*}$values]] ps, mean [ps $mean] ps"
}

# OpenSTA's skew counts only register pairs that a timed path joins, clock gates'
# enable checks among them, with uncertainty and reconvergence credit.
proc add_path_skew {prefix label} {
  foreach check {setup hold} {
    with_output_to_variable text {report_clock_skew -$check -clock [get_clocks core_clk] -digits 2}
    if {![regexp {(-?[\d.]+)\s+(setup|hold) skew} $text -> skew]} {
      error "no core_clk skew in: $text"
    }
    add core_clk_${prefix}_skew_${check}_ps $skew
    note "report_clock_skew -$check$label: [string trim $text]"
  }
}
add_path_skew path ""

# REGISTER PAIRS
# The skew above is worst at the partitions' root clock gates, whose clock pins stand ahead
# of the trees that they gate, so each enable check takes the whole gated insertion as
# skew. With the gates' enable checks off, the same report gives the worst pair of
# registers that a timed path joins. Nothing after this point reads slack.
set_disable_timing -from CLK -to ENA [get_lib_cells */ICG*]
set_disable_timing -from CLK -to SE [get_lib_cells */ICG*]
add_path_skew register ", clock gate enables off"

# REPORT
set report $::env(FLAT_REPORT)
file mkdir [file dirname $report]
set channel [open $report.part w]
puts $channel [join $::lines \n]
close $channel
file rename -force $report.part $report
