# REGISTER FILE CLOCKS
# The tree builder would put the register files on a tree of their own, clocked well
# before the flops. Their clock pins leave the net here and join the register tree after
# it is built (cts_finish.tcl).
set block [ord::get_db_block]
set ::detached_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match fakeregfile* [[$inst getMaster] getName]]} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::detached_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
puts "clock tree: [llength $::detached_clock_pins] register file clock pins detached"

# TREE ROOT
# The strongest buffer of the list drives each root. With it, and the two larger buffers in
# the list, the partition's tree came 18 ps earlier at the slow corner.
set_cts_config -root_buf [lindex $::env(CTS_BUF_LIST) end]
