# clock wires on M5
# The platform's clock wire estimate is 51 ohm/um, more than twice that of M5,
# where the tree is routed.
set_wire_rc -clock -layer M5

# clock slew
# Sign-off holds clock pins to 60 ps at the typical corner, tighter than the
# cells' own limits, so the tree is built to 45 ps.
set_max_transition 45 -clock_path [all_clocks]

# register files off the tree
# The tree builder would put the register files on a macro tree of their own,
# clocked well before the flops. Each register file port has a clock gate of
# its own beside it, which drives that port's clock pin alone; the gates' clock
# pins are taken off the tree here and hung on the register tree after it is
# built.
set ::hpxl_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeregfile_* [[$inst getMaster] getName]]} continue
  foreach port {wclk rclk} {
    set net [[$inst findITerm $port] getNet]
    set gate ""
    if {$net ne "NULL"} {
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { set gate [$pin getInst] }
      }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
      error "hpxl: [$inst getName]/$port is not driven by a clock gate"
    }
    lappend ::hpxl_sram_clocks [list [$inst getName] $port [$gate getName]]
    [$gate findITerm CLK] disconnect
  }
}
puts "hpxl: [llength $::hpxl_sram_clocks] register file port clock gates taken off the tree"
