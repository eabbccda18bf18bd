read_db $::env(DATABASE)

set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "$::env(DATABASE) holds no global route"
}

# GCELL MAP
# The router keeps the last global route in its database as capacity and usage per gcell
# and layer, where usage also counts the tracks taken by the layer adjustments and by
# blockages. Every routing layer that has capacity anywhere is written, one line per grid
# column, so that the picture session can put the same map into its own database.
set out [open $::env(CONGESTION_MAP) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    incr cells
  }
}
puts $out "cells $cells"

set columns [$grid getGridX]
set rows [$grid getGridY]
puts $out "x $columns"
puts $out "y $rows"

set layers 0
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getRoutingLevel] == 0} {
    continue
  }
  set lines {}
  set total 0
  for {set i 0} {$i < [llength $columns]} {incr i} {
    set line [list [$layer getName] $i]
    for {set j 0} {$j < [llength $rows]} {incr j} {
      set capacity [expr {round([$grid getCapacity $layer $i $j])}]
      lappend line $capacity [expr {round([$grid getUsage $layer $i $j])}]
      incr total $capacity
    }
    lappend lines $line
  }
  if {$total > 0} {
    puts $out [join $lines "\n"]
    incr layers
  }
}
puts $out "end"
close $out

if {$layers == 0} {
  error "$::env(DATABASE) has no routing capacity in its gcell grid"
}
puts "congestion map: $layers layers, [llength $columns] x [llength $rows] gcells, $cells cells"
