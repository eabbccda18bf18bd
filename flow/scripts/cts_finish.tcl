# REGISTER FILE CLOCKS
# Each register file joins the tree beside the nearest flop that hangs below its former
# net, so the register files are clocked with the registers around them.
set block [ord::get_db_block]

proc tree_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return $net }
    set inst [$driver getInst]
    if {![regexp {^(BUF|CKBUF|HB)} [[$inst getMaster] getName]]} { return $net }
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

set leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match fakeregfile* [$master getName]]} continue
  if {![$master isSequential] && ![string match ICG* [$master getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  set leaf [$clock_pin getNet]
  dict lappend leaves [[tree_root $leaf] getName] [list $leaf {*}[$clock_pin getAvgXY]]
}

# Two register file clock pins load a leaf like a hundred flops, which broke the clock
# slew limit on five leaves. So each register file gets a buffer of its own, fed from the
# net above the nearest leaf buffer, which puts it at the depth of that leaf's flops.
set macro_buffer BUFx12_ASAP7_75t_L
set pins_of {}
foreach item $::detached_clock_pins {
  lassign $item inst_name pin root_name
  dict lappend pins_of $inst_name $pin
  dict set root_of $inst_name $root_name
}
set taken {}
dict for {inst_name pins} $pins_of {
  set root_name [dict get $root_of $inst_name]
  if {![dict exists $leaves $root_name]} {
    error "no register below $root_name for $inst_name"
  }
  set inst [$block findInst $inst_name]
  lassign [[$inst findITerm [lindex $pins 0]] getAvgXY] found x y

  set best ""
  set best_cost 0
  foreach candidate [dict get $leaves $root_name] {
    lassign $candidate leaf found leaf_x leaf_y
    set cost [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {[lsearch -exact $taken [$leaf getName]] >= 0} {
      set cost [expr {$cost + 1e9}]
    }
    if {$best eq "" || $cost < $best_cost} {
      set best $leaf
      set best_cost $cost
    }
  }
  lappend taken [$best getName]

  set feed $best
  foreach driver [$best getITerms] {
    if {![$driver isOutputSignal]} continue
    set leaf_buffer [$driver getInst]
    if {[string match BUF* [[$leaf_buffer getMaster] getName]]} {
      set feed [[$leaf_buffer findITerm A] getNet]
    }
  }
  foreach pin $pins { [$inst findITerm $pin] connect $feed }

  set location [list [expr {[ord::dbu_to_microns $x] - 2.0}] [ord::dbu_to_microns $y]]
  insert_buffer -buffer_cell $macro_buffer -location $location \
    -load_pins [lmap pin $pins { get_pins "$inst_name/$pin" }] \
    -buffer_name regfile_clkbuf -net_name regfile_clk]
  [[sta::sta_to_db_pin [get_pins "$inst_name/[lindex $pins 0]"]] getNet] setSigType CLOCK
}
puts "clock tree: [llength $::detached_clock_pins] register file clock pins attached\
  through [dict size $pins_of] buffers"

# PORT BUDGETS AFTER THE TREE
# The budgets count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
source $::env(LSW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
