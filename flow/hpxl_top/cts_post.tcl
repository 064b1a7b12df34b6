source $::env(HPXL_ROOT)/flow/common/checks.tcl
source $::env(HPXL_ROOT)/flow/hpxl_top/taps.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
source $::env(HPXL_ROOT)/flow/hpxl_top/gated_leaves.tcl
estimate_parasitics -placement

# insertion of the top's registers below its tap, at SS
proc hpxl_top_insertion {} {
  set tap [lindex [hpxl_taps] end 1]
  set tap_arrival [lindex [hpxl_arrival $tap slow] 1]
  set sum 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock clk -cells] -filter "is_clock == 1"] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "hpxl_part"} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count - $tap_arrival}]
}

# insertion of the partitions' registers below their clk pins, at SS
set slew 0.0
foreach tap [lrange [hpxl_taps] 0 3] {
  set slew [expr {max($slew, [get_property [lindex $tap 1] slew_max_rise])}]
}
set target [hpxl_part_insertion $::env(PART_SLOW_LIB) max_clock_tree_path $slew]
if {$target eq ""} {
  puts "htree: [file tail $::env(PART_SLOW_LIB)] has no clock tree path, so the partition registers are taken at their clk pins"
  set target 0.0
}

# delay ahead of the top's tree
# Buffers go one at a time between the tap and the root of the top's tree,
# each of the size that brings the top's insertion nearest the partition's,
# until none brings it nearer. The first of them becomes the top's tap.
set insertion [hpxl_top_insertion]
puts [format "htree: partition insertion %.1f ps at SS, top insertion below its tap %.1f ps" $target $insertion]
set chain 0
foreach inst [$block getInsts] {
  if {[regexp {^htree_top_[0-9]+$} [$inst getName]]} { incr chain }
}
set tap_cells [get_cells [concat [lmap stage [lrange {1 2 3 4 5} 0 [expr {$chain - 1}]] { string cat htree_top_ $stage }] htree_top_root]]
unset_dont_touch $tap_cells
unset_dont_touch [get_nets htree_top_tap]
set pads 0
while {1} {
  set tap_net [$block findNet htree_top_tap]
  set load ""
  foreach iterm [$tap_net getITerms] {
    if {[$iterm isInputSignal]} { set load $iterm }
  }
  set name htree_pad_$pads
  set inst [htree_buffer $name [lindex $::env(HTREE_PAD_BUFFERS) 0] $centre_x \
    [expr {$centre_y - (13 + 2 * $pads) * $row_height / 2}]]
  set net [odb::dbNet_create $block ${name}_net]
  $load disconnect
  $load connect $net
  [$inst findITerm A] connect $tap_net
  [$inst findITerm Y] connect $net

  set best ""
  foreach master $::env(HTREE_PAD_BUFFERS) {
    replace_cell [get_cells $name] $master
    estimate_parasitics -placement
    set error [expr {abs($target - [hpxl_top_insertion])}]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $master]
    }
  }
  if {[lindex $best 0] >= abs($target - $insertion)} {
    $load disconnect
    $load connect $tap_net
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    estimate_parasitics -placement
    break
  }
  replace_cell [get_cells $name] [lindex $best 1]
  estimate_parasitics -placement
  set insertion [hpxl_top_insertion]
  incr pads
}
puts [format "htree: %d delay buffers ahead of the top's tree, top insertion %.1f ps against %.1f ps" $pads $insertion $target]
hpxl_balance_top_tap $::env(HTREE_TAP_BUFFERS) $chain
set_dont_touch $tap_cells
set_dont_touch [get_nets htree_top_tap]
foreach inst [$block getInsts] {
  if {[string match htree_pad_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
  }
}

# The tree is complete here and repair leaves it alone, so its taps are
# judged before repair.
hpxl_tap_report $::env(REPORTS_DIR)/4_htree_taps.rpt $::env(HTREE_TAP_SPREAD)

# constraints again with the tree built
# Port budgets follow the tree's mean arrival, so the SDC is read again now
# that the clock is propagated.
set ::clock_tree_built 1
source $::env(HPXL_SDC)
set_propagated_clock [all_clocks]

# scan enable setup
# scan_en is held in function mode and has the shift period in shift mode, so
# its setup against the function clock is no real path and is not repaired.
# Its hold stays, so that the shift paths get hold repair. The exception goes
# on with the stage's SDC.
set_false_path -setup -from [get_ports scan_en]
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
