# LAYOUT
source [file join [file dirname [info script]] picture_layout.tcl]

source [file join [file dirname [info script]] picture_units.tcl]

# CONGESTION MAP
# The congestion picture shows the router's own global route, as write_congestion.tcl took
# it from the router's database, and not a new global route of the final layout. It goes
# into this database's gcell grid, which the viewer's routing congestion heat map reads.
# The router's usage already counts the flow's layer adjustments (25% on every routing
# layer), so 100% is the adjusted capacity. A map of another run is refused by its die,
# grid or cell count.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "$::env(DEF_FILE) has no GCELLGRID"
}
set tech [[ord::get_db] getTech]
set map [open $::env(CONGESTION_MAP)]

gets $map line
if {$line ne "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"} {
  error "congestion map is of another die: $line"
}
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    incr cells
  }
}
gets $map line
if {$line ne "cells $cells"} {
  error "congestion map is of another netlist: $line, final layout has $cells"
}
gets $map line
if {$line ne "x [$grid getGridX]"} {
  error "congestion map has another gcell grid in x"
}
gets $map line
if {$line ne "y [$grid getGridY]"} {
  error "congestion map has another gcell grid in y"
}

# A layer that a macro blocks reads as exactly full. Under the macro it is left out of the
# map, so that only the layers which can be routed over the macro count there. The gcells
# lying wholly under each macro are found first, as column and row ranges.
set columns [concat [$grid getGridX] [$die xMax]]
set rows [concat [$grid getGridY] [$die yMax]]
set macro_ranges {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set range {}
  foreach edges [list $columns $rows] low [list [$box xMin] [$box yMin]] high [list [$box xMax] [$box yMax]] {
    set first -1
    set last -2
    for {set k 0} {$k < [llength $edges] - 1} {incr k} {
      if {[lindex $edges $k] >= $low && [lindex $edges [expr {$k + 1}]] <= $high} {
        if {$first < 0} {
          set first $k
        }
        set last $k
      }
    }
    lappend range $first $last
  }
  lappend macro_ranges $range
}

set map_layers {}
set map_lines 0
while {[gets $map line] >= 0 && $line ne "end"} {
  incr map_lines
  set name [lindex $line 0]
  set layer [$tech findLayer $name]
  if {$layer eq "NULL" || [llength $line] != 2 + 2 * [llength [$grid getGridY]]} {
    error "congestion map line not understood: [string range $line 0 80]"
  }
  if {[lsearch -exact $map_layers $name] < 0} {
    lappend map_layers $name
  }
  set i [lindex $line 1]
  set covered {}
  foreach range $macro_ranges {
    lassign $range x_first x_last y_first y_last
    if {$i >= $x_first && $i <= $x_last} {
      lappend covered $y_first $y_last
    }
  }
  set j 0
  foreach {capacity usage} [lrange $line 2 end] {
    set blocked 0
    if {$usage == $capacity} {
      foreach {y_first y_last} $covered {
        if {$j >= $y_first && $j <= $y_last} {
          set blocked 1
        }
      }
    }
    if {!$blocked && ($capacity > 0 || $usage > 0)} {
      $grid setCapacity $layer $i $j $capacity
      $grid setUsage $layer $i $j $usage
      if {$usage > $capacity} {
        set overflow($i,$j) 1
      }
    }
    incr j
  }
}
close $map
if {$line ne "end" || [llength $map_layers] == 0 \
    || $map_lines != [llength $map_layers] * [llength [$grid getGridX]]} {
  error "congestion map $::env(CONGESTION_MAP) is incomplete"
}

# MACRO OUTLINES
# Wires hide the outlines that the viewer draws for macros, so in the routing view each
# macro is traced again as a marker, which is drawn above everything.

set outlines [odb::dbMarkerCategory_createOrReplace $block "Macro outlines"]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    trace_box $outlines [$inst getBBox]
  }
}

# OVERFLOW MARKERS
# A gcell whose usage exceeds its capacity on any layer gets a marker, since the heat map
# takes all layers together and would hide one full layer among free ones.
set overflow_markers [odb::dbMarkerCategory_createOrReplace $block "Global route overflow"]
foreach key [array names overflow] {
  lassign [split $key ,] i j
  trace_box $overflow_markers [odb::new_Rect [lindex $columns $i] [lindex $rows $j] \
    [lindex $columns [expr {$i + 1}]] [lindex $rows [expr {$j + 1}]]]
}
set overflow_gcells [array size overflow]
puts "congestion map: layers $map_layers, $overflow_gcells gcells over capacity"

# Each view starts from layers and shapes alone.
proc clear_view {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Pin Names" visible false
  gui::set_display_controls "Misc/Labels" visible true
}

# LEGEND PANEL
# Legend and notes stand in the panel right of the die (picture_layout.tcl).

proc note {y text {color white} {size 20}} {
  global text_x
  return [add_label -position [list $text_x $y] -anchor "left center" -color $color -size $size $text]
}

proc legend_entry {y swatch color text} {
  global text_x text_gap
  return [list [note $y $swatch $color 30] [add_label -position [list [expr {$text_x + 1.2 * $text_gap}] $y] \
    -anchor "left center" -color white -size 20 $text]]
}

set layer_colors {M1 #808080 M2 #e04040 M3 #40c040 M4 #4080ff M5 #c8a800 M6 #c050c0 M7 #40c8c8}

proc draw_pictures {} {
  global block dbu units unit_of unit_cells highlight_colors unassigned overflow_markers overflow_gcells
  global panel_area text_gap die_y1 map_layers design outlines layer_colors

  gui::fit

  label_partitions

  # ROUTING
  # Signal wires on every layer in colours of our own, with the supply nets hidden and the
  # macros drawn as bare outlines.
  clear_view
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::select_marker_category $outlines

  set labels {}
  set y [expr {$die_y1 - $text_gap}]
  lappend labels [note $y "$design, signal wires" white 22]
  set y [expr {$y - 1.5 * $text_gap}]
  foreach layer [concat M1 $map_layers] {
    set color [dict get $layer_colors $layer]
    gui::set_display_controls "Layers/$layer" color $color
    lappend labels {*}[legend_entry $y "\u25a0" $color $layer]
    set y [expr {$y - $text_gap}]
  }
  set y [expr {$y - 0.5 * $text_gap}]
  foreach line {"Supply nets are hidden. Macros" "are outlined in white."} {
    lappend labels [note $y $line gray 18]
    set y [expr {$y - 0.8 * $text_gap}]
  }
  save_view $::env(ROUTE_PICTURE) $panel_area
  foreach label $labels {
    gui::delete_label $label
  }

  # PLACEMENT
  clear_view
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  foreach inst [array names unit_of] {
    gui::highlight_inst [$inst getName] [lindex $units $unit_of($inst) 1]
  }

  set legend {}
  set y [expr {$die_y1 - $text_gap}]
  lappend legend [note $y "$design, cells by unit" white 22]
  set y [expr {$y - 1.5 * $text_gap}]
  foreach unit $units count $unit_cells {
    set color [lindex $highlight_colors [lindex $unit 1]]
    lappend legend {*}[legend_entry $y "\u25a0" $color [format "%s (%d)" [lindex $unit 0] $count]]
    set y [expr {$y - $text_gap}]
  }
  lappend legend {*}[legend_entry $y "\u25a1" gray "no unit: clock tree, resets ($unassigned)"]
  set y [expr {$y - 1.5 * $text_gap}]
  foreach line {"Gates without a hierarchical name" "take the unit of most of their" \
      "neighbours. Supply, fill and taps" "are hidden."} {
    lappend legend [note $y $line gray 18]
    set y [expr {$y - 0.8 * $text_gap}]
  }
  save_view $::env(PLACE_PICTURE) $panel_area
  gui::clear_highlights -1
  foreach label $legend {
    gui::delete_label $label
  }

  # CONGESTION
  clear_view
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  gui::set_heatmap Routing rebuild
  gui::select_marker_category $overflow_markers

  set y [expr {$die_y1 - 6 * $text_gap}]
  foreach {line color} [list "$design, global route congestion" white \
      "Usage over capacity in the router's" gray \
      "last global route, after the layer" gray \
      "adjustments, on [lindex $map_layers 0] to [lindex $map_layers end]." gray \
      "Layers that a macro blocks are left" gray \
      "out under it." gray \
      "Crosses: $overflow_gcells gcells over" white \
      "capacity on at least one layer" white] {
    note $y $line $color
    set y [expr {$y - $text_gap}]
  }
  save_view $::env(CONGESTION_PICTURE) $panel_area
}

gui::show draw_pictures false
