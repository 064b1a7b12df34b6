# Hold ECO on the routed database. A cell on a failing hold path takes the
# same cell at the next slower threshold voltage. ASAP7 draws the three
# voltages of a cell with one footprint and the same pins, so no placement or
# wire changes and the database stays routed. A swap is undone when it costs
# setup below the margin at the pin.
#
# This session only chooses the swaps and writes them as commands, which the
# final report applies before it writes the database. Extraction here reorders
# the routed wires, and a database written after it lost five M2 shapes from
# its GDS.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

proc hpxl_eco_ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc hpxl_eco_report {when} {
  foreach name $::env(CORNERS) {
    set scene [sta::find_scene $name]
    puts [format "hpxl eco: %s %s setup %.1f ps, hold %.1f ps" $when $name \
      [hpxl_eco_ps [sta::worst_slack_scene $scene max]] [hpxl_eco_ps [sta::worst_slack_scene $scene min]]]
  }
  puts [format "hpxl eco: %s failing endpoints setup %d, hold %d" $when \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
}

proc hpxl_eco_slower {master} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $master]} {
      set name [string range $master 0 end-[string length $from]]$to
      if {[[ord::get_db] findMaster $name] ne "NULL"} {
        return $name
      }
      return ""
    }
  }
  return ""
}

proc hpxl_eco_pin_slack {pin} {
  return [hpxl_eco_ps [sta::time_ui_sta [get_property $pin slack_max]]]
}

proc hpxl_eco_output_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getNet]
    }
  }
  return "NULL"
}

# parasitics of the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set hpxl_eco_spef $::env(OBJECTS_DIR)/eco_hold.spef
write_spef $hpxl_eco_spef
file delete $::env(DESIGN_NAME).totCap
foreach name $::env(CORNERS) {
  read_spef -corner $name $hpxl_eco_spef
}
set_propagated_clock [all_clocks]
hpxl_eco_report before

# swaps, worst path first
# Path and pin objects go stale when a cell is replaced, so each endpoint's
# worst path is found again by name before its swap.
set hold_margin $::env(HPXL_ECO_HOLD_MARGIN)
set setup_margin $::env(HPXL_ECO_SETUP_MARGIN)
set slack_limit [sta::time_sta_ui [expr {$hold_margin * 1e-12}]]
set block [ord::get_db_block]
set swapped {}
set undone 0
set rejected [dict create]
for {set pass 1} {$pass <= 20} {incr pass} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -slack_max $slack_limit \
    -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
    set pin [get_property $path endpoint]
    lappend endpoints [list [get_full_name $pin] [$pin is_top_level_port]]
  }
  if {[llength $endpoints] == 0} {
    break
  }
  set progress 0
  foreach endpoint $endpoints {
    lassign $endpoint name is_port
    set target [expr {$is_port ? [get_ports $name] : [get_pins $name]}]
    set path [find_timing_paths -path_delay min -to $target -group_path_count 1 -slack_max $slack_limit]
    if {[llength $path] == 0} {
      continue
    }
    set best ""
    set best_slack $setup_margin
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} {
        continue
      }
      set pin_name [get_full_name $pin]
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL" || [dict exists $rejected [$inst getName]]} {
        continue
      }
      set master [$inst getMaster]
      set net [hpxl_eco_output_net $inst]
      if {[$master isSequential] || [$inst isDoNotTouch] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
      }
      if {[hpxl_eco_slower [$master getName]] eq ""} {
        continue
      }
      set slack [hpxl_eco_pin_slack $pin]
      if {$slack > $best_slack} {
        set best $inst
        set best_slack $slack
        set best_pin $pin_name
      }
    }
    if {$best eq ""} {
      continue
    }
    set old [[$best getMaster] getName]
    set new [hpxl_eco_slower $old]
    replace_cell [$best getName] $new
    if {[hpxl_eco_pin_slack [get_pins $best_pin]] < $setup_margin} {
      replace_cell [$best getName] $old
      dict set rejected [$best getName] 1
      incr undone
      continue
    }
    lappend swapped [list [$best getName] $old $new]
    incr progress
  }
  puts "hpxl eco: pass $pass, [llength $endpoints] endpoints under the hold margin, $progress swaps"
  if {$progress == 0} {
    break
  }
}

set commands [open $::env(RESULTS_DIR)/6_eco_hold.tcl w]
puts $commands "# hold swaps written by flow/common/eco_hold.tcl"
foreach swap $swapped {
  puts "hpxl eco: [lindex $swap 0] [lindex $swap 1] -> [lindex $swap 2]"
  puts $commands "replace_cell {[lindex $swap 0]} [lindex $swap 2]"
}
close $commands
puts "hpxl eco: [llength $swapped] cells swapped, $undone swaps undone for setup"
hpxl_eco_report after
