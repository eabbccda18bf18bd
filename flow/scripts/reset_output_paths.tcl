# PATHS FROM THE RESET PINS TO THE OUTPUTS
# Fails if any timing path, constrained or not, runs from a reset pin to an output port.
foreach lib $::env(LIBERTY_FILES) {
  read_liberty $lib
}
read_db $::env(DATABASE)
read_sdc $::env(LEVEL_SDC)

set found 0
foreach pin {hresetn core_rst_n} {
  set paths [find_timing_paths -from [get_ports $pin] -to [all_outputs] -unconstrained -group_path_count 1000]
  puts "paths from $pin to output ports: [llength $paths]"
  foreach path $paths {
    puts "  [get_full_name [get_property $path endpoint]]"
  }
  incr found [llength $paths]
}
if { $found > 0 } {
  error "$found paths run from a reset pin to an output port"
}
