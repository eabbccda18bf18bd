# ECO PICTURE
# The final layout of a level after the ECO with the cells that the ECO added marked: each
# is highlighted and framed by a square of ECO_MARK um, so that a cell of a few hundred
# nanometres shows at the scale of the die. ECO_CELLS lists the added cells, one name a
# line (the lines 'eco cell' of the ECO round's log).
source [file join [file dirname [info script]] picture_layout.tcl]

# ADDED CELLS
# A name that the layout lacks stops the picture, so that a list of another run is refused.
set eco_cells {}
set list [open $::env(ECO_CELLS)]
while {[gets $list name] >= 0} {
  if {$name eq ""} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO cell $name is not in $::env(DEF_FILE)"
  }
  lappend eco_cells $inst
}
close $list
if {[llength $eco_cells] == 0} {
  error "no ECO cells in $::env(ECO_CELLS)"
}
puts "eco picture: [llength $eco_cells] cells marked"

set marks [odb::dbMarkerCategory_createOrReplace $block "Cells added by the ECO"]
set half [expr {round($::env(ECO_MARK) * $dbu / 2.0)}]
foreach inst $eco_cells {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  trace_box $marks [odb::new_Rect [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
}

proc draw_picture {} {
  global block design eco_cells marks panel_area text_x text_gap die_y1
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Labels" visible true
  label_partitions
  foreach inst $eco_cells {
    gui::highlight_inst [$inst getName] 4
  }
  gui::select_marker_category $marks
  set y [expr {$die_y1 - $text_gap}]
  foreach {line color size} [list "$design after the ECO" white 22 \
      "" white 20 \
      "\u25a0 [llength $eco_cells] cells added by the ECO" #ff0000 20 \
      "Each is framed by a white square" gray 18 \
      "of $::env(ECO_MARK) um. Every other cell is" gray 18 \
      "the released layout's, in place." gray 18 \
      "Supply, fill and taps are hidden." gray 18] {
    add_label -position [list $text_x $y] -anchor "left center" -color $color -size $size $line
    set y [expr {$y - $text_gap}]
  }
  save_view $::env(ECO_PICTURE) $panel_area
}

gui::show draw_picture false
