# Pins of the port partition, in its own frame (R0). Lane pins leave on the west edge,
# receive above transmit. Spine pins leave on the east edge in crossbar bit-slice order,
# with the lane clock and reset below them.
# Only the y order matters to the spine, so the mirrored copy (MY) presents the same order.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set die_top [ord::dbu_to_microns [$die yMax]]

# Pins alternate between M4 and M6, each on its own track grid, and are spread evenly
# between two heights, the first name at the top.
proc place_column {names x top bottom} {
  set count [llength $names]
  set step [expr {($top - $bottom) / $count}]
  set index 0
  foreach name $names {
    set y [expr {$top - ($index + 0.5) * $step}]
    if {$index % 2 == 0} {
      set layer M4
      set y [expr {0.012 + 0.048 * round(($y - 0.012) / 0.048)}]
      set size {0.200 0.024}
    } else {
      set layer M6
      set y [expr {0.016 + 0.064 * round(($y - 0.016) / 0.064)}]
      set size {0.200 0.032}
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc bus_bits {name first last} {
  set bits {}
  if {$first <= $last} {
    for {set i $first} {$i <= $last} {incr i} { lappend bits "$name\[$i\]" }
  } else {
    for {set i $first} {$i >= $last} {incr i -1} { lappend bits "$name\[$i\]" }
  }
  return $bits
}

# WEST EDGE
# Receive pins take the upper 60% and transmit pins the rest, so that they face the
# receive and transmit logic that the placer puts there. The reframer reads lanes k, k+3
# and k+6 into window slot k, so the receive lanes are grouped by slot (0 3 6, 1 4 7,
# 2 5). In lane order those multiplexers spanned the whole receive half, and global
# routing overflowed on M3 and M5 across it. Transmit pins stay in lane order.
set receive {}
set transmit {}
foreach lane {0 3 6 1 4 7 2 5} {
  lappend receive {*}[bus_bits phy_rx_data [expr {66 * $lane}] [expr {66 * $lane + 65}]] \
    "phy_rx_ready\[$lane\]" "phy_rx_slip\[$lane\]"
}
for {set lane 0} {$lane < 8} {incr lane} {
  lappend transmit {*}[bus_bits phy_tx_data [expr {66 * $lane}] [expr {66 * $lane + 65}]]
}
set middle [expr {$die_bottom + 0.4 * ($die_top - $die_bottom)}]
place_column $receive $die_left [expr {$die_top - 1.0}] [expr {$middle + 0.5}]
place_column $transmit $die_left [expr {$middle - 0.5}] [expr {$die_bottom + 1.0}]

# EAST EDGE
set word_bits [llength [get_ports {ing_data[*]}]]
set half [expr {$word_bits / 2}]
set upper {}
for {set bit [expr {$word_bits - 1}]} {$bit >= $half} {incr bit -1} {
  lappend upper "egr_data\[$bit\]" "ing_data\[$bit\]"
}
set lower {}
for {set bit [expr {$half - 1}]} {$bit >= 0} {incr bit -1} {
  lappend lower "egr_data\[$bit\]" "ing_data\[$bit\]"
}
set control {}
foreach pattern {ing_req_valid ing_req_dest* ing_req_words* ing_pop ing_valid ing_last ing_bytes*
                 egr_wake egr_valid egr_last egr_bytes* egr_credit nfc_pause
                 core_clk core_rst_n
                 cfg_enable cfg_lanes* evt_* stat_lock* stat_aligned
                 scan_en scan_mode scan_in* scan_out*} {
  foreach port [lsort -dictionary [lmap item [get_ports $pattern] {get_full_name $item}]] {
    lappend control $port
  }
}
set names [concat $upper $control $lower]
place_column $names $die_right [expr {$die_top - 1.0}] [expr {$die_bottom + 2.0}]

# The lane clock comes up the spine from the die's bottom edge at the top level, so its
# pin and the lane reset stand at the bottom of the spine side, where that trunk arrives.
place_column {lane_rst_n lane_clk} $die_right [expr {$die_bottom + 2.0}] [expr {$die_bottom + 1.0}]
