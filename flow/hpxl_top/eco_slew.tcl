# Slew repair on the final wires, a step of the timing ECO (eco_swap.tcl).
# The slew ECO sizes drivers on the wires of the first route and then routes
# their nets again; the new wires, and the flops that eco_hold_flops.tcl has
# just slowed, can take a pin over its limit once more (T16: two spine pins,
# 330.0 and 321.9 ps against 320 ps). Here the driver of each net with a pin
# over its limit takes the next faster threshold voltage of the same cell,
# flops included. ASAP7 draws the three voltages of a cell with one footprint
# and the same pins, so the routed wires stand. The swap stays only where it
# lowers the net's worst slew and leaves hold at the driver's output at the
# ECO's hold margin; a net left over its limit is listed.
#
# Each pin's limit is the cells' own, and a partition pin's is the
# max_transition of the partition's slow view, as in eco_resize.tcl. Nets,
# pins and cells are taken as objects, since the database keeps a name with
# brackets escaped and a name lookup would miss them.
source $::env(HPXL_ROOT)/flow/common/view_limits.tcl
set slew_view_limits [dict create]
if {[info exists ::env(PART_SLOW_LIB)] && $::env(PART_SLOW_LIB) ne ""} {
  set slew_view_limits [hpxl_view_transitions $::env(PART_SLOW_LIB)]
}
set slew_hold_margin $::env(HPXL_ECO_HOLD_MARGIN)

# worst slew over limit at the pins of a net
proc hpxl_slew_net_ratio {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net] {
    set limit $::env(HPXL_ECO_SLEW_LIMIT)
    if {[get_property [get_cells -of_objects $pin] is_macro] &&
        [dict exists $::slew_view_limits [get_property $pin lib_pin_name]]} {
      set limit [dict get $::slew_view_limits [get_property $pin lib_pin_name]]
    }
    set worst [expr {max($worst, [get_property $pin slew_max] / $limit)}]
  }
  return $worst
}

# worst hold slack in ps at a net's driver pin
proc hpxl_slew_driver_hold {net} {
  set worst 1e9
  foreach pin [get_pins -of_objects $net -filter "direction == output"] {
    set worst [expr {min($worst, [hpxl_eco_pin_slack $pin min])}]
  }
  return $worst
}

set slew_nets {}
foreach net [get_nets -hierarchical *] {
  set ratio [hpxl_slew_net_ratio $net]
  if {$ratio > 1.0} {
    lappend slew_nets [list $net $ratio]
  }
}
puts "hpxl eco: slew repair, [llength $slew_nets] nets with a pin over its slew limit"

set slew_swaps 0
set slew_left 0
foreach item $slew_nets {
  lassign $item net ratio
  set inst "NULL"
  foreach pin [get_pins -of_objects $net -filter "direction == output"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  }
  set reason ""
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
    set reason "no cell drives it"
  } elseif {[$inst isDoNotTouch]} {
    set reason "its driver [$inst getName] is do-not-touch"
  } elseif {[hpxl_eco_output_net $inst] eq "NULL" || [[hpxl_eco_output_net $inst] getSigType] eq "CLOCK"} {
    set reason "it is a clock net"
  }
  if {$reason eq ""} {
    set name [$inst getName]
    set old [[$inst getMaster] getName]
    set best $old
    set best_ratio $ratio
    set current $old
    set stop "no faster voltage"
    while {[set next [hpxl_eco_faster $current]] ne ""} {
      replace_cell $name $next
      set current $next
      set hold [hpxl_slew_driver_hold $net]
      if {$hold < $slew_hold_margin} {
        set stop [format "%s leaves hold at its output at %.1f ps" $next $hold]
        break
      }
      set now [hpxl_slew_net_ratio $net]
      if {$now < $best_ratio} {
        set best $next
        set best_ratio $now
      }
      if {$now <= 1.0} {
        break
      }
    }
    if {$current ne $best} {
      replace_cell $name $best
    }
    if {$best ne $old} {
      lappend swapped [list $name $old $best]
      incr slew_swaps
      puts [format "hpxl eco: slew %s %s -> %s, %.0f%% -> %.0f%% of its limit" \
        [get_full_name $net] $old $best [expr {$ratio * 100}] [expr {$best_ratio * 100}]]
    }
    if {$best_ratio > 1.0} {
      set reason [format "its driver %s stays at %.0f%% of its limit (%s)" $best [expr {$best_ratio * 100}] $stop]
    }
  }
  if {$reason ne ""} {
    incr slew_left
    puts "hpxl eco: slew net [get_full_name $net] left over its limit: $reason"
  }
}
puts "hpxl eco: slew repair, $slew_swaps drivers swapped, $slew_left nets left over a limit"
