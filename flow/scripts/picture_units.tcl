# UNIT TABLES
# A unit is found by name patterns, mostly the hierarchy prefixes of its registers, with
# the first match counting, and drawn in one of the viewer's eight highlight groups. The
# macros of a level take the last entry, whose pattern list is empty.
set unit_table(lsw_port) {
  {"lane side"       0 {u_lane_side.*}}
  {"row FIFOs"       1 {u_rx_fifo.* u_tx_fifo.*}}
  {"CRC units"       4 {*.u_crc.*}}
  {"reframer"        2 {u_rx_core.u_reframer.*}}
  {"ingress"         3 {u_rx_core.*}}
  {"egress"          7 {u_egress.*}}
  {"transmit framer" 5 {u_tx_framer.*}}
  {"register files"  6 {}}
}
set unit_table(loden_lsw) {
  {"input stations"    0 {u_spine.g_input*.u_in_station.*}}
  {"descriptor queues" 7 {u_spine.g_input*.u_queue.*}}
  {"arbiters"          2 {u_spine.g_output*.u_arbiter.*}}
  {"output stations"   3 {u_spine.g_output*.u_out_station.*}}
  {"crossbar"          4 {u_spine.u_crossbar.*}}
  {"registers"         5 {u_spine.u_ahb_regs.* u_spine.u_counters.* u_spine.u_config_cross.*}}
  {"port buffers"      1 {input* output*}}
  {"partitions"        6 {}}
}

# The viewer's fixed colours of highlight groups 0 to 7.
set highlight_colors {#00ff00 #ffff00 #00ffff #ff00ff #ff0000 #008000 #800080 #0000ff}

set block [ord::get_db_block]
set design [$block getName]
if {![info exists unit_table($design)]} {
  error "no unit table for $design"
}
set units $unit_table($design)
set macro_unit [expr {[llength $units] - 1}]

# NAMED CELLS
# Synthesis keeps the hierarchy only in register names. Gates, repair buffers and the
# clock tree have flat names and are left for the next step.
set logic_cells 0
set unnamed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set unit_of($inst) $macro_unit
    continue
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr logic_cells
  set name [$inst getName]
  set found -1
  for {set index 0} {$index < $macro_unit && $found < 0} {incr index} {
    foreach pattern [lindex $units $index 2] {
      if {[string match $pattern $name]} {
        set found $index
        break
      }
    }
  }
  if {$found >= 0} {
    set unit_of($inst) $found
  } else {
    lappend unnamed $inst
  }
}

# NEIGHBOURS
# Signal nets of up to 16 pins tie an unnamed cell to its neighbours. Clock nets and wide
# nets such as resets and scan enables would tie every unit together, so they are skipped.
set widest_net 16
foreach inst $unnamed {
  set near {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {![info exists net_cells($net)]} {
      set net_cells($net) {}
      set iterms [$net getITerms]
      if {[llength $iterms] <= $widest_net} {
        foreach other $iterms {
          lappend net_cells($net) [$other getInst]
        }
      }
    }
    foreach other $net_cells($net) {
      if {$other ne $inst} {
        lappend near $other
      }
    }
  }
  set neighbours($inst) $near
}

# UNNAMED CELLS
# Each round gives every unnamed cell the unit that most of its neighbours already have
# (ties go to the earlier unit), until a round finds nothing. Macros do not vote, or the
# port buffers around a partition would take its colour.
set pending $unnamed
while {[llength $pending] > 0} {
  set found {}
  set left {}
  foreach inst $pending {
    set votes [lrepeat $macro_unit 0]
    foreach other $neighbours($inst) {
      if {[info exists unit_of($other)] && $unit_of($other) != $macro_unit} {
        lset votes $unit_of($other) [expr {[lindex $votes $unit_of($other)] + 1}]
      }
    }
    set most [tcl::mathfunc::max {*}$votes]
    if {$most == 0} {
      lappend left $inst
    } else {
      lappend found $inst [lsearch -exact $votes $most]
    }
  }
  if {[llength $found] == 0} {
    break
  }
  foreach {inst index} $found {
    set unit_of($inst) $index
  }
  set pending $left
}

# CHECKS
set unit_cells [lrepeat [llength $units] 0]
foreach inst [array names unit_of] {
  lset unit_cells $unit_of($inst) [expr {[lindex $unit_cells $unit_of($inst)] + 1}]
}
foreach unit $units count $unit_cells {
  puts [format "unit %-18s %7d cells" [lindex $unit 0] $count]
  if {$count == 0} {
    error "unit [lindex $unit 0] of $design matches no instance"
  }
}
set unassigned [llength $pending]
puts [format "unit %-18s %7d cells of %d" "none" $unassigned $logic_cells]
if {$unassigned > 0.1 * $logic_cells} {
  error "$unassigned of $logic_cells cells of $design have no unit"
}
