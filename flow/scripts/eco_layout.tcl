source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc

set block [ord::get_db_block]

# Only the new cells move: every cell of the released layout is locked while the new ones
# are legalized, so no other wire has to be routed again.
proc legalize_new_cells { block before } {
  set locked {}
  foreach inst [$block getInsts] {
    if { [dict exists $before [$inst getId]] && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# CELLS BEFORE THE EDITS
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getId] 1
}
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getId] 1
}

# EDITS
global_route -start_incremental
source $::env(ECO_EDITS)
global_connect

# PLACEMENT
legalize_new_cells $block $before

# REPAIR OF THE NEW NETS
# The copied gates have the drive that synthesis gave them, and the nets that they now
# load carry more pins, which can be too much for the layout (ECO_REPAIR = 1). Every released cell, and
# every released net that the edits left alone, is held while repair_design resizes the
# new cells and buffers the new and edited nets. The new buffers are legalized like the
# rest.
set held {}
foreach inst [$block getInsts] {
  if { [dict exists $before [$inst getId]] && ![$inst isDoNotTouch] } {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set edited [dict create]
foreach name $::eco_touched {
  dict set edited $name 1
}
foreach net [$block getNets] {
  if { [dict exists $nets_before [$net getId]] && ![dict exists $edited [$net getName]] && ![$net isDoNotTouch] } {
    $net setDoNotTouch 1
    lappend held $net
  }
}
estimate_parasitics -placement
if { $::env(ECO_REPAIR) } {
  repair_design
}
foreach object $held {
  $object setDoNotTouch 0
}

legalize_new_cells $block $before

set added 0
foreach inst [$block getInsts] {
  if { ![dict exists $before [$inst getId]] } {
    incr added
    puts "eco cell [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
  }
}
puts "eco: $added cells added"

# ROUTING
foreach inst [$block getInsts] {
  if { ![dict exists $before [$inst getId]] } {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
        lappend ::eco_touched [$net getName]
      }
    }
  }
}
set ::eco_touched [lsort -unique $::eco_touched]
puts "eco: [llength $::eco_touched] nets to route again"
foreach name $::eco_touched {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
if { [env_var_exists_and_non_empty OR_SEED] } {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args

if { ![design_is_routed] } {
  error "eco: nets are left unrouted"
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_route.odb
