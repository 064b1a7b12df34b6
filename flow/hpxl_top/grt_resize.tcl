# slew sizes on the global routes
# Repair after global routing meets each slew limit 30% under on the estimate,
# yet the routed wires of T16 to T19 put 43 of the fanout buffers that it
# inserts over 85% of their limits, and resizing them after routing cost a
# second detailed route of the whole top. Here the drivers of the nets over
# the ceiling on the final global routes take a stronger size by the rules of
# flow/common/eco_resize.tcl, and a buffer already at its largest size is
# split, before the one detailed route. The hook is sourced inside a
# procedure, so shared names carry '::'.

source $::env(HPXL_ROOT)/flow/common/view_limits.tcl
set ::grt_view_limits [dict create]
if {[info exists ::env(PART_SLOW_LIB)] && $::env(PART_SLOW_LIB) ne ""} {
  set ::grt_view_limits [hpxl_view_transitions $::env(PART_SLOW_LIB)]
}

proc grt_limit {pin} {
  if {[get_property [get_cells -of_objects $pin] is_macro] &&
      [dict exists $::grt_view_limits [get_property $pin lib_pin_name]]} {
    return [dict get $::grt_view_limits [get_property $pin lib_pin_name]]
  }
  return $::env(HPXL_ECO_SLEW_LIMIT)
}

proc grt_ratio {nets} {
  set worst 0.0
  foreach net $nets {
    foreach pin [get_pins -of_objects $net] {
      set worst [expr {max($worst, [get_property $pin slew_max] / [grt_limit $pin])}]
    }
  }
  return $worst
}

proc grt_dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# the same cell at the same threshold voltage in stronger sizes, smallest first
proc grt_stronger {master} {
  if {![regexp {^(.+?)x[0-9]+f?_ASAP7_75t_(SL|L|R)$} $master -> base voltage]} {
    return {}
  }
  set own [get_lib_cells -quiet */$master]
  if {[llength $own] == 0} {
    return {}
  }
  set own_area [get_property [lindex $own 0] area]
  set sizes {}
  foreach cell [get_lib_cells -quiet */${base}x*_ASAP7_75t_$voltage] {
    set name [get_name $cell]
    if {![regexp "^${base}x\\d+f?_ASAP7_75t_${voltage}\$" $name] || [grt_dont_use $name]} {
      continue
    }
    set area [get_property $cell area]
    if {$area > $own_area && [lsearch -exact -index 0 $sizes $name] < 0} {
      lappend sizes [list $name $area]
    }
  }
  return [lmap size [lsort -real -index 1 $sizes] {lindex $size 0}]
}

# The sizes are chosen on the estimate written out and read back, one file a
# corner, so that trying a size leaves the wires' parasitics as they are.
estimate_parasitics -global_routing -spef_file $::env(OBJECTS_DIR)/grt_resize.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/grt_resize_$corner.spef
}

set ceiling [expr {(100 - $::env(HPXL_GRT_RESIZE_MARGIN)) / 100.0}]
set block [ord::get_db_block]
set drivers [dict create]
set splits {}
set left 0
set bands [dict create 0.55 0 0.7 0 0.85 0 1.0 0]
foreach net [get_nets -hierarchical *] {
  set db_net [sta::sta_to_db_net $net]
  if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} {
    continue
  }
  set ratio [grt_ratio $net]
  foreach band [dict keys $bands] {
    if {$ratio > $band} {
      dict incr bands $band
    }
  }
  if {$ratio <= $ceiling} {
    continue
  }
  set driver "NULL"
  foreach pin [get_pins -of_objects $net -filter "direction == output"] {
    set driver [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  }
  if {$driver eq "NULL" || [[$driver getMaster] getType] ne "CORE" || [[$driver getMaster] isSequential]
      || [$driver isDoNotTouch]} {
    incr left
    puts [format "hpxl grt resize: net %s at %.0f%% of its limit has no driver to resize" [get_full_name $net] [expr {$ratio * 100}]]
    continue
  }
  if {[llength [grt_stronger [[$driver getMaster] getName]]] > 0} {
    dict lappend drivers [$driver getName] $net
  } elseif {[string match BUF* [[$driver getMaster] getName]]} {
    lappend splits [list $net $driver]
  } else {
    incr left
    puts [format "hpxl grt resize: net %s at %.0f%% of its limit is driven by %s, its largest size" \
      [get_full_name $net] [expr {$ratio * 100}] [[$driver getMaster] getName]]
  }
}
puts "hpxl grt resize: signal nets over 55%, 70%, 85% and 100% of a pin's limit: [join [dict values $bands] {, }]"
puts [format "hpxl grt resize: ceiling %.0f%% of each pin's slew limit, %d drivers to resize, %d nets to split, %d left" \
  [expr {$ceiling * 100}] [dict size $drivers] [llength $splits] $left]

# Each driver takes the first size that meets the ceiling, or the one that
# comes closest. The cell goes back to its old size until the edits below.
set sizes {}
dict for {name nets} $drivers {
  set driver [$block findInst $name]
  set old [[$driver getMaster] getName]
  set ratio [grt_ratio $nets]
  set best $old
  set best_ratio $ratio
  foreach size [grt_stronger $old] {
    replace_cell $name $size
    set now [grt_ratio $nets]
    if {$now < $best_ratio} {
      set best $size
      set best_ratio $now
    }
    if {$now <= $ceiling} {
      break
    }
  }
  replace_cell $name $old
  if {$best ne $old} {
    lappend sizes [list $name $old $best $ratio $best_ratio]
  }
  if {$best_ratio > $ceiling} {
    puts [format "hpxl grt resize: %s %s left at %.0f%% of its limit" $name $best [expr {$best_ratio * 100}]]
  }
}

# A buffer at its largest size is split: the farther half of its loads, along
# the wider spread of their pins, moves to a new buffer of the same cell at
# that half's centre.
set split_plans {}
foreach item $splits {
  lassign $item net driver
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$inst getLocation] x y
    lappend loads [list $inst [get_property $pin lib_pin_name] $x $y]
  }
  if {[llength $loads] < 2} {
    puts "hpxl grt resize: net [get_full_name $net] has one load and its driver's largest size"
    continue
  }
  set xs [lmap load $loads {lindex $load 2}]
  set ys [lmap load $loads {lindex $load 3}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 2 : 3}]
  lassign [$driver getLocation] driver_x driver_y
  set driver_at [expr {$axis == 2 ? $driver_x : $driver_y}]
  set loads [lsort -integer -index $axis $loads]
  set half [expr {[llength $loads] / 2}]
  set far [lrange $loads $half end]
  if {abs([lindex $loads 0 $axis] - $driver_at) > abs([lindex $loads end $axis] - $driver_at)} {
    set far [lrange $loads 0 [expr {[llength $loads] - $half - 1}]]
  }
  set x [expr {round([tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / double([llength $far]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap load $far {lindex $load 3}]] / double([llength $far]))}]
  lappend split_plans [list [sta::sta_to_db_net $net] [$driver getMaster] $x $y $far]
}

# edits, with the global routes of the nets that they touch made again
if {[llength $sizes] == 0 && [llength $split_plans] == 0} {
  puts "hpxl grt resize: no driver to resize and no net to split"
  return
}
global_route -start_incremental
foreach size $sizes {
  lassign $size name old new ratio now
  replace_cell $name $new
  puts [format "hpxl grt resize: %s %s -> %s, %.0f%% -> %.0f%% of its limit" $name $old $new [expr {$ratio * 100}] [expr {$now * 100}]]
}
set number 0
foreach plan $split_plans {
  lassign $plan net master x y far
  incr number
  set buffer [odb::dbInst_create $block $master grt_split_$number]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block grt_split_${number}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach load $far {
    lassign $load inst terminal
    set iterm [$inst findITerm $terminal]
    $iterm disconnect
    $iterm connect $output
  }
  puts "hpxl grt resize: net [$net getName] split, [llength $far] loads to a new [$master getName]"
}
global_connect

# only the changed cells move
set changed [dict create]
foreach size $sizes {
  dict set changed [lindex $size 0] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]
      && ![string match grt_split_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_resize.rpt
write_guides $::env(RESULTS_DIR)/route.guide
puts "hpxl grt resize: [llength $sizes] drivers resized, $number nets split"

# timing and slew on the new global routes
estimate_parasitics -global_routing
foreach scene $::env(CORNERS) {
  puts [format "hpxl grt resize: %s setup %.1f ps, hold %.1f ps" $scene \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]]]
}
puts "hpxl grt resize: [sta::max_slew_violation_count] pins over their slew limits"
