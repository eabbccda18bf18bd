# PARTITION FILES UNDER AN INSTANCE
# A partition's files are sourced in the namespace below with the instance as current
# instance, so that its cell names resolve inside it. There a partition port stands for the
# instance pin, and a partition clock for the top's clock that reaches the pin on which the
# partition creates it. Port delays, drivers and loads at those pins stop the run, since
# the pins are inner nets of the flat netlist.
namespace eval flat_partition {
  variable instance {}
  variable clocks
  variable counts
}

proc partition_instances {reference} {
  set instances [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $reference" *] {get_full_name $cell}]]
  if {![llength $instances]} {
    error "no instance of $reference"
  }
  return $instances
}

proc source_partition {instance files} {
  set flat_partition::instance $instance
  array unset flat_partition::clocks
  set flat_partition::counts($instance) 0
  flat_partition::move_to $instance
  try {
    foreach file $files {
      namespace eval flat_partition [list source $file]
    }
  } finally {
    flat_partition::move_to {}
  }
}

# Exceptions that each instance received, for the report.
proc partition_exception_counts {} {
  return [array get flat_partition::counts]
}

namespace eval flat_partition {
  # Without an instance, back to the top. The tool's message goes to a variable.
  proc move_to {instance} {
    with_output_to_variable message {current_instance {*}$instance}
  }

  # PORTS
  # Pin names resolve from the top only, so the top is current while they are found.
  proc get_ports {args} {
    variable instance
    set pins {}
    move_to {}
    try {
      foreach pattern [concat {*}$args] {
        if {[string match -* $pattern]} {
          error "get_ports $pattern is not handled under $instance"
        }
        lappend pins {*}[::get_pins $instance/$pattern]
      }
    } finally {
      move_to $instance
    }
    return $pins
  }

  proc refuse {command args} {
    variable instance
    error "$command does not apply under $instance, whose ports are inner pins of the flat netlist"
  }

  foreach command {set_input_delay set_output_delay set_driving_cell set_load set_input_transition
                   all_inputs all_outputs all_registers create_generated_clock} {
    interp alias {} [namespace current]::$command {} [namespace current]::refuse $command
  }

  # CLOCKS
  # Only the clock's name is kept. Period, waveform and margins are the top's.
  proc create_clock {args} {
    variable instance
    variable clocks
    set name {}
    set pins {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      switch -- [lindex $args $index] {
        -name {set name [lindex $args [incr index]]}
        -period - -waveform - -comment {incr index}
        -add {}
        default {set pins [lindex $args $index]}
      }
    }
    if {$name eq {} || ![llength $pins]} {
      error "create_clock under $instance needs -name and a port"
    }
    set found {}
    foreach pin $pins {
      set reaching [::get_property $pin clocks]
      if {![llength $reaching]} {
        error "no clock of the top reaches [get_full_name $pin]"
      }
      lappend found {*}$reaching
    }
    set clocks($name) [lsort -unique $found]
    puts "partition $instance: $name is [lmap clock $clocks($name) {get_name $clock}]"
  }

  proc get_clocks {args} {
    variable instance
    variable clocks
    set found {}
    foreach pattern [concat {*}$args] {
      set names [array names clocks $pattern]
      if {![llength $names]} {
        error "no clock of $instance matches $pattern"
      }
      foreach name $names {
        lappend found {*}$clocks($name)
      }
    }
    return [lsort -unique $found]
  }

  proc all_clocks {} {
    variable clocks
    set found {}
    foreach name [array names clocks] {
      lappend found {*}$clocks($name)
    }
    return [lsort -unique $found]
  }

  proc set_clock_uncertainty {args} {}

  # EXCEPTIONS
  proc exception {command args} {
    variable instance
    variable counts
    incr counts($instance)
    ::$command {*}$args
  }

  foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path set_disable_timing
                   set_case_analysis} {
    interp alias {} [namespace current]::$command {} [namespace current]::exception $command
  }

  # DERATES
  # A derate without objects is the global one, which the top sets for the whole design.
  proc set_timing_derate {args} {
    set values [lsearch -all -inline -not -glob $args -*]
    if {[llength $values] > 1} {
      ::set_timing_derate {*}$args
    }
  }
}
