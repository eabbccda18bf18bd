# LAYOUT FOR A PICTURE
# What save_picture.tcl and eco_picture.tcl share: the final DEF read with the kit's and
# the macros' LEFs (LEF_FILES), the die in um, the legend panel of 600 pixels right of the
# die in text of fixed pixel size, a box traced as a marker, and the saved view.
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

set pixel [expr {max(($die_y1 - $die_y0) / $::env(PICTURE_SIZE), \
  ($die_x1 - $die_x0) / ($::env(PICTURE_SIZE) - 600.0))}]
set panel_area [list $die_x0 $die_y0 [expr {$die_x1 + 600 * $pixel}] $die_y1]
set text_x [expr {$die_x1 + 40 * $pixel}]
set text_gap [expr {36 * $pixel}]

# A box as four lines, since this viewer's Tcl interface takes no rectangle shape.
proc trace_box {category box} {
  set corners [list [odb::new_Point [$box xMin] [$box yMin]] [odb::new_Point [$box xMax] [$box yMin]] \
    [odb::new_Point [$box xMax] [$box yMax]] [odb::new_Point [$box xMin] [$box yMax]]]
  set marker [odb::dbMarker_create $category]
  foreach from $corners to [concat [lrange $corners 1 end] [lindex $corners 0]] {
    $marker addShape [odb::new_Line $from $to]
  }
}

# Every picture is saved with its long side at PICTURE_SIZE pixels.
proc save_view {file area} {
  lassign $area x0 y0 x1 y1
  set width [expr {round($::env(PICTURE_SIZE) * min(1.0, ($x1 - $x0) / ($y1 - $y0)))}]
  save_image -area $area -width $width $file
}

# Macros without a hierarchical name are the partitions of the top, named in every view.
proc label_partitions {} {
  global block dbu
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string first . [$inst getName]] < 0} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      add_label -position [list $x $y] -color white -size 28 [$inst getName]
    }
  }
}
