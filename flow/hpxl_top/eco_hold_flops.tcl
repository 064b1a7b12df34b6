# hold on paths that gate swaps can't mend
# A scan chain link from one flop's QN to the next flop's SI may hold only
# gates that are at the slowest threshold voltage already, and run T10 left
# one such link 0.1 ps under hold at FF. As a step of the timing ECO, ahead of
# its gate swaps, this file slows the launching flop of each path under the
# hold margin that has no gate the swaps could slow down. The top's ECO script
# (flow/hpxl_top/eco_swap.tcl) calls the same procedure again after the gate
# swaps, for every path that they left under the margin: in T23 the one gate
# of a path, an inverter, took its slowest voltage and the path still missed
# hold at FF. A flop takes the next slower threshold voltage, unless that
# leaves the flop's output under the setup margin or raises a slew that the
# slew guard (eco_slew_guard.tcl) refuses.

# scope: gateless, the paths with no gate to slow down; left, every path
# still under the hold margin. Returns the number of flops swapped.
proc hpxl_eco_hold_flops {scope} {
  global swapped
  set flop_hold_limit [sta::time_sta_ui [expr {$::env(HPXL_ECO_HOLD_MARGIN) * 1e-12}]]
  set flop_slew_ceiling [expr {[sta::max_slew_check_limit] * (100 - $::env(HPXL_ECO_SLEW_MARGIN)) / 100.0}]
  set block [ord::get_db_block]

  # launching flops of the paths in scope
  set flop_outputs [dict create]
  foreach path [find_timing_paths -path_delay min -slack_max $flop_hold_limit \
    -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
    set gate 0
    set output ""
    # the points begin with the clock network, up to the launching flop
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} {
        continue
      }
      # by object, since a name with brackets is escaped in the database
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst eq "NULL"} {
        set gate 1
        continue
      }
      if {[[$inst getMaster] isSequential]} {
        set output [get_full_name $pin]
        set flop $inst
        set gate 0
      } elseif {![$inst isDoNotTouch] && [hpxl_eco_slower [[$inst getMaster] getName]] ne ""} {
        set gate 1
      }
    }
    if {$output eq "" || ($scope eq "gateless" && $gate)} {
      continue
    }
    dict set flop_outputs [$flop getName] $output
    puts [format "hpxl eco: hold %.1f ps to %s, launched by %s%s" \
      [hpxl_eco_ps [sta::time_ui_sta [get_property $path slack]]] [get_full_name [get_property $path endpoint]] \
      [$flop getName] [expr {$scope eq "gateless" ? " with no gate to slow down" : " after the gate swaps"}]]
  }

  set flop_swaps 0
  dict for {name output} $flop_outputs {
    set inst [$block findInst $name]
    set old [[$inst getMaster] getName]
    set new [hpxl_eco_slower $old]
    if {$new eq "" || [$inst isDoNotTouch]} {
      continue
    }
    set slew [hpxl_eco_slew $inst]
    replace_cell $name $new
    if {[hpxl_eco_pin_slack [get_pins $output]] < $::env(HPXL_ECO_SETUP_MARGIN)
        || ![hpxl_eco_slew_kept $inst $slew $flop_slew_ceiling]} {
      replace_cell $name $old
      continue
    }
    lappend swapped [list $name $old $new]
    incr flop_swaps
  }
  puts "hpxl eco: [dict size $flop_outputs] flops launch hold paths ($scope), $flop_swaps swapped"
  return $flop_swaps
}

hpxl_eco_hold_flops gateless
