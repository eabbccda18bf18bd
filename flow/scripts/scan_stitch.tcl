# Scan chains by location, after the first global placement. SCAN_CHAINS lists each clock
# port with its number of chains and, where they do not follow on, the first scan_in bit. A clock's flops are
# sorted in a snake over bands of the core and cut into equal runs, so that each chain
# stays within its own band.
set block [ord::get_db_block]
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# The clock port behind a pin, through clock gates, buffers and inverters.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# FLOPS BY CLOCK
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {$port eq ""} {
    error "scan flop [$inst getName] has no clock port"
  }
  dict lappend flops $port $inst
}

set core [$block getCoreArea]
set core_bottom [$core yMin]
set core_height [expr {[$core yMax] - $core_bottom}]
# SCAN_SYNC_FIRST_STAGE lists the name patterns of synchronizers' first stages.
proc first_stage {name} {
  foreach pattern $::env(SCAN_SYNC_FIRST_STAGE) {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}
set scan_index 0

foreach item $::env(SCAN_CHAINS) {
  lassign [split $item :] clock chains first
  if {$first ne ""} {
    set scan_index $first
  }
  if {![dict exists $flops $clock]} {
    error "no scan flops on $clock"
  }
  set members [dict get $flops $clock]

  # SNAKE ORDER
  set bands [expr {4 * $chains}]
  set keyed {}
  foreach inst $members {
    lassign [inst_center $inst] x y
    set band [expr {min($bands - 1, ($y - $core_bottom) * $bands / $core_height)}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $inst]
  }
  # Falling-edge flops go ahead of the rising-edge ones. A falling-edge flop behind a
  # rising-edge flop on the same clock would take, half a cycle later, the bit that flop has
  # just taken, so that bit would move two places in one shift cycle.
  set falling {}
  set rising {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set inst [lindex $item 2]
    if {[string match SDFL* [[$inst getMaster] getName]]} {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  set ordered [concat $falling $rising]

  set count [llength $ordered]
  set length [expr {($count + $chains - 1) / $chains}]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set run [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]

    # A chain must not end on a synchronizer's first stage: the last other flop moves to the end.
    for {set last [expr {[llength $run] - 1}]} {$last > 0} {incr last -1} {
      if {![first_stage [[lindex $run $last] getName]]} break
    }
    if {$last < [llength $run] - 1} {
      set run [concat [lreplace $run $last $last] [list [lindex $run $last]]]
    }

    # SCAN IN
    # Where a partition already drives the scan output, this level's flops follow its chain.
    set out_port [$block findBTerm "scan_out\[$scan_index\]"]
    if {$out_port eq "NULL"} { error "no port scan_out\[$scan_index\]" }
    set previous ""
    set net [$out_port getNet]
    # Timing-driven placement may already have buffered this wire in a long chain.
    for {set depth 0} {$depth < 1000 && $net ne "NULL" && $previous eq ""} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
      }
      if {$driver eq ""} break
      set master [[$driver getInst] getMaster]
      if {[$master isBlock]} {
        set previous $net
      } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
        set net [[[$driver getInst] findITerm A] getNet]
      } else {
        break
      }
    }
    if {$previous eq ""} {
      set in_port [$block findBTerm "scan_in\[$scan_index\]"]
      if {$in_port eq "NULL"} { error "no port scan_in\[$scan_index\]" }
      set previous [$in_port getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$scan_index\]"]
        $in_port connect $previous
      }
    }

    # LINKS
    foreach inst $run {
      set scan_pin [$inst findITerm SI]
      $scan_pin disconnect
      $scan_pin connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $previous
      }
    }

    # SCAN OUT
    # The RTL ties each scan output low, or a partition's chain drove it through buffers.
    # The port leaves that net for the last flop's output, and the cells left driving
    # nothing go: the tie cell, or the buffers back to the partition's pin.
    set dead_net [$out_port getNet]
    $out_port disconnect
    $out_port connect $previous
    while {$dead_net ne "NULL" && $dead_net ne $previous && [llength [$dead_net getBTerms]] == 0} {
      set driver ""
      set readers 0
      foreach iterm [$dead_net getITerms] {
        if {[$iterm isInputSignal]} { incr readers }
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$readers > 0 || ($driver ne "" && [[$driver getMaster] isBlock])} break
      set input_net "NULL"
      if {$driver ne "" && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        set input_net [[$driver findITerm A] getNet]
      }
      if {$driver ne ""} {
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $dead_net
      set dead_net $input_net
    }
    # PORT BUFFER
    # Port buffering ran before the chains existed, when the scan outputs were tied, so the
    # chain's last output gets the buffer that every switching port needs, placed by the
    # port for the legalizer to settle.
    set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$scan_index"]
    set port_net [odb::dbNet_create $block "scan_out_port_$scan_index"]
    $out_port disconnect
    $out_port connect $port_net
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    set pin_box [[lindex [$out_port getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$port_buffer_master getWidth])}]
    set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$port_buffer_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    puts "scan: chain $scan_index on $clock, [llength $run] flops, ends at [[lindex $run end] getName]"
    incr scan_index
  }
}

# The new port buffers join the supply nets.
global_connect
