# Key-value report of one hand-off SDC read with the hand-off netlist, Liberty and SPEF, as
# chip integration would read them. A session that fails writes no report.
set lines [list "design $::env(DESIGN_NAME)" "mode $::env(HANDOFF_MODE)" "corner $::env(HANDOFF_CORNER)"]

proc add {key value} {
  lappend ::lines "$key $value"
}

# LIBRARIES AND LAYOUT
foreach library $::env(LIB_FILES) {
  read_liberty $library
  add read $library
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
  add read $netlist
}
link_design $::env(DESIGN_NAME)
read_spef $::env(SPEF)
add read $::env(SPEF)

# CONSTRAINTS
# The project's own constraints count the budgets from the built tree.
if {[info exists ::env(SOURCE_CONSTRAINTS)]} {
  set ::clock_tree_built 1
}
set sdc $::env(HANDOFF_SDC)
read_sdc $sdc
add read $sdc
add sdc [file tail $sdc]
add clocks [llength [all_clocks]]
add propagated [llength [lsearch -all -inline [lmap clock [all_clocks] {get_property $clock is_propagated}] 1]]

# PARASITICS
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "no annotation count in: $annotation"
}
add unannotated_drivers $unannotated

# UNCONSTRAINED
# The check prints nothing when every endpoint is constrained.
with_output_to_variable unconstrained {check_setup -unconstrained_endpoints}
if {[string trim $unconstrained] eq ""} {
  set count 0
} elseif {![regexp {There (?:is|are) (\d+) unconstrained endpoints?} $unconstrained -> count]} {
  error "no unconstrained endpoint count in: $unconstrained"
}
add unconstrained_endpoints $count

# SLACK
proc worst {side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} {
    return none
  }
  set slack [get_property [lindex $paths 0] slack]
  set start [get_full_name [get_property [lindex $paths 0] startpoint]]
  set end [get_full_name [get_property [lindex $paths 0] endpoint]]
  return [list [format %.2f $slack] $start $end]
}
add setup [worst max]
add hold [worst min]
set inputs [all_inputs -no_clocks]
add input_setup [worst max -from $inputs]
add input_hold [worst min -from $inputs]
add output_setup [worst max -to [all_outputs]]
add output_hold [worst min -to [all_outputs]]

set out [open $::env(HANDOFF_REPORT) w]
puts $out [join $lines \n]
close $out
