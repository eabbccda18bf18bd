# Register files in two columns in the east half, pin edge (west in R0) facing the core
# logic. Each column holds one ingress and one egress slice per half, the upper half for
# the upper word bits, so that the slices line up with the spine pins. The boundary
# registers keep a strip of 15 um or more against the east edge.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

set boundary_strip 16.0
set channel 12.0
set gap 2.16
set row 0.27

# Each column's pin edge lies under the west edge of the second M5 strap of a supply pair
# (the core grid puts the first 0.3 um into the core, 0.192 um between the two, pairs
# every 5.4 um). The strap keeps the router off M5 above the pins, so it reaches them on
# M4 from the west. With the pins free on M5 it left shorts there and spacing faults
# against the register files' M4 supply bars.
set strap_phase [expr {$core_left + 0.3 + 0.192 - 0.06}]
set strap_pitch 5.4

# Slices are told apart by the last index in the instance name.
proc slice {kind index} {
  set master [dict get {ingress fakeregfile_128x64 egress fakeregfile_64x64} $kind]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {[regexp {\[(\d+)\][^\[]*$} [string map {\\ {}} [$inst getName]] -> number] && $number == $index} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    error "expected one $kind register file for slice $index, found [llength $found]"
  }
  return [lindex $found 0]
}

proc height_of {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [ord::dbu_to_microns [$master getHeight]]
}

set width 8.36
proc on_strap {x phase pitch} {
  return [expr {$phase + $pitch * floor(($x - $phase) / $pitch)}]
}
set east_x [on_strap [expr {$core_right - $boundary_strip - $width}] $strap_phase $strap_pitch]
set west_x [on_strap [expr {$east_x - $channel - $width}] $strap_phase $strap_pitch]

foreach {x order} [list $west_x {ingress 3 egress 3 ingress 1 egress 1} \
                        $east_x {ingress 2 egress 2 ingress 0 egress 0}] {
  set names {}
  set total [expr {-$gap}]
  foreach {kind index} $order {
    set name [slice $kind $index]
    lappend names $name
    set total [expr {$total + [height_of $name] + $gap}]
  }
  set y [expr {($core_top + $core_bottom + $total) / 2}]
  foreach name $names {
    set y [expr {$y - [height_of $name]}]
    set snapped [expr {$core_bottom + $row * floor(($y - $core_bottom) / $row)}]
    place_macro -macro_name $name -location [list $x $snapped] -orientation R0
    set y [expr {$y - $gap}]
  }
}

# PIN EDGE
# The register files' own grid straps end at their outer supply bars, so M5 above the
# first and last pins lay free, and the router dropped onto those pins from M5 and touched
# the supply bars beside them. An M5 blockage over each pin edge keeps the access on M4.
set tech [ord::get_db_tech]
foreach inst [$block getInsts] {
  if {![string match fakeregfile* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  odb::dbObstruction_create $block [$tech findLayer M5] \
    [$box xMin] [$box yMin] [expr {[$box xMin] + [ord::microns_to_dbu 0.12]}] [$box yMax]
}
