source $::env(HPXL_ROOT)/flow/common/checks.tcl

# register files onto the register tree
# The clock gates of each register file's two ports are fed from the net that
# feeds the nearest leaf buffer, so that the gates stand at the level of the
# leaf buffers and the register file is clocked at the level of the flops
# around it. Only leaves that reach the clk port through buffers alone
# qualify, because a leaf behind a lane's clock gate stops while the lane is
# idle.
proc hpxl_ungated {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

set block [ord::get_db_block]
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set flops 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { set driver [$pin getInst]; continue }
    if {[[$pin getMTerm] getSigType] eq "CLOCK" && [[[$pin getInst] getMaster] isSequential]} { incr flops }
  }
  if {$driver eq "" || $flops == 0} continue
  if {![string match BUF* [[$driver getMaster] getName]] || ![hpxl_ungated $net]} continue
  lappend leaves [list $driver {*}[$driver getLocation]]
}

set memories {}
foreach entry $::hpxl_sram_clocks {
  lassign $entry inst_name port gate_name
  dict lappend memories $inst_name $gate_name
}
dict for {inst_name gate_names} $memories {
  set inst [$block findInst $inst_name]
  lassign [[$inst findITerm wclk] getAvgXY] found x y
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    lassign $leaf driver lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best_distance} { set best $driver; set best_distance $distance }
  }
  if {$best eq ""} { error "hpxl: no leaf of the register tree for $inst_name" }
  set feed [[$best findITerm A] getNet]
  foreach gate_name $gate_names {
    set gate [$block findInst $gate_name]
    [$gate findITerm CLK] connect $feed
    lassign [$gate getLocation] gx gy
    puts [format "hpxl: %s clocked by %s %.1f um from its clock pins, fed like %s %.1f um away" $inst_name $gate_name \
      [expr {(abs($gx - $x) + abs($gy - $y)) / 1000.0}] [$best getName] [expr {$best_distance / 1000.0}]]
  }
}

# constraints again with the tree built
# Port budgets follow the tree's mean arrival, so the SDC is read again now
# that the clock is propagated.
set ::clock_tree_built 1
source $::env(HPXL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup and hold repair with the tree in place
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
hpxl_check_supplies

foreach scene {slow fast} {
  puts "$scene: worst setup [format %.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max]]] ps, worst hold [format %.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]]] ps"
}
report_clock_skew
