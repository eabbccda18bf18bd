# ECO PICTURE
# The final layout of a level after the ECO with the cells that the ECO added marked: each
# is highlighted and framed by a square of ECO_MARK um, so that a cell of a few hundred
# nanometres shows at the scale of the die. ECO_CELLS lists the added cells, one name a
# line (the lines 'eco cell' of the ECO round's log).
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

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

proc trace_box {category box} {
  set corners [list [odb::new_Point [$box xMin] [$box yMin]] [odb::new_Point [$box xMax] [$box yMin]] \
    [odb::new_Point [$box xMax] [$box yMax]] [odb::new_Point [$box xMin] [$box yMax]]]
  set marker [odb::dbMarker_create $category]
  foreach from $corners to [concat [lrange $corners 1 end] [lindex $corners 0]] {
    $marker addShape [odb::new_Line $from $to]
  }
}

set marks [odb::dbMarkerCategory_createOrReplace $block "Cells added by the ECO"]
set half [expr {round($::env(ECO_MARK) * $dbu / 2.0)}]
foreach inst $eco_cells {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  trace_box $marks [odb::new_Rect [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
}

# LEGEND PANEL, as in save_picture.tcl: 600 pixels right of the die.
set pixel [expr {max(($die_y1 - $die_y0) / $::env(PICTURE_SIZE), \
  ($die_x1 - $die_x0) / ($::env(PICTURE_SIZE) - 600.0))}]
set panel_area [list $die_x0 $die_y0 [expr {$die_x1 + 600 * $pixel}] $die_y1]
set text_x [expr {$die_x1 + 40 * $pixel}]
set text_gap [expr {36 * $pixel}]

proc draw_picture {} {
  global block dbu design eco_cells marks panel_area text_x text_gap die_y1
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Labels" visible true
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string first . [$inst getName]] < 0} {
      set box [$inst getBBox]
      add_label -position [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] -color white -size 28 [$inst getName]
    }
  }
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
  lassign $panel_area x0 y0 x1 y1
  set width [expr {round($::env(PICTURE_SIZE) * min(1.0, ($x1 - $x0) / ($y1 - $y0)))}]
  save_image -area $panel_area -width $width $::env(ECO_PICTURE)
}

gui::show draw_picture false
