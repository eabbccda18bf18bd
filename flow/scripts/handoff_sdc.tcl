# Plain SDC of one level, mode and corner for the hand-off, from the final layout with one
# corner loaded. The budgets' reference pins are the ones that the layout gives at that
# corner, and each exception carries its reason as -comment, taken from the comment that
# heads its paragraph in the source constraints.
set corner $::env(HANDOFF_CORNER)

# EXCEPTION REASONS
namespace eval handoff {
  variable script [file normalize [info script]]
  variable lines
}

proc handoff::source_lines {file} {
  variable lines
  if {![info exists lines($file)]} {
    set handle [open $file]
    set lines($file) [split [read $handle] \n]
    close $handle
  }
  return $lines($file)
}

# The first frame that lies in a sourced constraint file, past the procs that forward a
# command. The file that read_sdc reads is evaluated a command at a time, which leaves no
# file in the frame, so there the reader's own file and line count stand in.
proc handoff::caller_location {} {
  variable script
  for {set level [expr {[info frame] - 2}]} {$level > 0} {incr level -1} {
    if {[catch {info frame $level} frame] || [catch {dict get $frame type} type]} continue
    if {$type ne "source" || ![dict exists $frame file]} continue
    set file [file normalize [dict get $frame file]]
    if {$file eq $script} continue
    return [list $file [dict get $frame line]]
  }
  if {[info exists ::sta::include_line] && [info script] ne ""} {
    return [list [file normalize [info script]] $::sta::include_line]
  }
  error "no constraint file calls this exception"
}

proc handoff::reason {file line} {
  set text [source_lines $file]
  set index [expr {$line - 2}]
  while {$index >= 0 && [string trim [lindex $text $index]] ne "" && ![string match "#*" [string trim [lindex $text $index]]]} {
    incr index -1
  }
  set words {}
  while {$index >= 0 && [string match "#*" [string trim [lindex $text $index]]]} {
    set comment [string trim [string range [string trim [lindex $text $index]] 1 end]]
    if {![regexp {^[A-Z0-9 ,/-]+$} $comment]} {
      set words [linsert $words 0 $comment]
    }
    incr index -1
  }
  if {[llength [join $words]] < 3} {
    error "$file:$line: the exception has no reason above it"
  }
  return [join $words " "]
}

# The reader looks up each command's first word in the frames, so the call is built as a
# list instead of with an expansion.
foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
  rename ::$command ::handoff::$command
  proc ::$command {args} [string map [list COMMAND $command] {
    if {"-comment" ni $args} {
      lappend args -comment [handoff::reason {*}[handoff::caller_location]]
    }
    eval [linsert $args 0 handoff::COMMAND]
  }]
}

# LIBRARIES AND LAYOUT
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
with_output_to_variable units {report_units}
if {![regexp -line {^\s*time\s+1ps\s*$} $units] || ![regexp -line {^\s*capacitance\s+1fF\s*$} $units]} {
  error "units are not ps and fF: $units"
}

foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(DESIGN_NAME)
read_spef $::env(SPEF)

# MEAN ARRIVAL
# The helper measures every register's clock arrival again at each budget, and the top
# calls it 18 times. A register's clock arrival does not depend on the
# port delays set between calls, so the helper is read once here, and its measure and
# ranking are kept for the session, once for each clock.
set helper /opt/signoff/sdc.tcl
source $helper
rename ::source ::handoff::source
proc ::source {args} {
  if {[file normalize [lindex $args end]] eq $::helper} {
    return
  }
  uplevel 1 [linsert $args 0 ::handoff::source]
}
rename ::clock_arrival::latencies ::clock_arrival::measured_latencies
proc ::clock_arrival::latencies {{skip {}}} {
  if {![info exists ::handoff::latency_cache($skip)]} {
    set ::handoff::latency_cache($skip) [::clock_arrival::measured_latencies $skip]
  }
  return $::handoff::latency_cache($skip)
}
rename ::at_mean_arrival ::measured_mean_arrival
proc ::at_mean_arrival {clock} {
  if {![info exists ::handoff::reference_cache($clock)]} {
    set ::handoff::reference_cache($clock) [::measured_mean_arrival $clock]
  }
  return $::handoff::reference_cache($clock)
}

# CONSTRAINTS
# The port budgets count from the built tree, as at sign-off.
set ::clock_tree_built 1
read_sdc $::env(SOURCE_SDC)

set body $::env(HANDOFF_SDC).body
write_sdc -no_timestamp -digits 4 $body

# HEADER
set handle [open $body]
set written [read $handle]
close $handle
file delete $body
if {[regexp -line {^\s*source\s} $written]} {
  error "write_sdc left a source command in $body"
}

set out [open $::env(HANDOFF_SDC) w]
puts $out "# $::env(DESIGN_NAME), mode $::env(HANDOFF_MODE), corner $corner, from layout [join $::env(HANDOFF_LAYOUT) { and }]"
puts $out "# Written by make handoff from [file tail $::env(SOURCE_SDC)], for the netlists whose sha256 begin [string trim $::env(HANDOFF_NETLIST_SUM)]"
puts $out "# Port budgets count from the -reference_pin register, the one nearest the mean clock arrival at this corner."
puts $out "set_units -time ps -capacitance fF"
puts -nonewline $out [regsub {^(#[^\n]*\n)*} $written ""]
close $out
