proc level {pin} {
  if {[regexp {^(u_part\d+)/} [get_full_name $pin] -> part]} { return $part }
  return top
}

proc path_line {path_end} {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  format "  %9.1f  %s (%s) -> %s (%s)" [get_property $path_end slack] \
    [get_full_name $start] [level $start] [get_full_name $end] [level $end]
}

set count [expr {[info exists ::env(HPXL_PATHS)] ? $::env(HPXL_PATHS) : 10}]

set script flat_timing
source [file join [file dirname [info script]] flat_design.tcl]

set mode [mode_constraints]

# The periods and uncertainties that setup and hold are judged against, as
# the session holds them; both corners read the same constraints.
proc clock_lines {} {
  set file [file tempfile name .sdc]
  close $file
  write_sdc -no_timestamp $name
  set file [open $name]
  set sdc [split [read $file] \n]
  close $file
  file delete $name
  set clocks {}
  set between 0
  foreach line $sdc {
    if {[regexp {^create_clock -name (\S+) -period ([0-9.]+) } $line -> clock period]} {
      dict set clocks $clock period $period
    } elseif {[regexp {^set_clock_uncertainty -(setup|hold) ([0-9.]+) (\S+)$} $line -> check value clock]} {
      dict set clocks $clock $check $value
    } elseif {[regexp {^set_clock_uncertainty -(rise|fall)_from } $line]} {
      incr between
    } elseif {[string match "set_clock_uncertainty *" $line]} {
      error "flat_timing: clock uncertainty not read: '$line'"
    }
  }
  if {![dict size $clocks]} { error "flat_timing: the constraints create no clock" }
  set lines {}
  dict for {clock values} $clocks {
    if {![dict exists $values period]} { error "flat_timing: uncertainty on $clock, which is no clock" }
    set uncertainty [lmap check {setup hold} {
      expr {[dict exists $values $check] ? [format "%.1f ps %s" [dict get $values $check] $check] : "none for $check"}
    }]
    lappend lines [format "clock %s: period %.1f ps, uncertainty %s" $clock [dict get $values period] [join $uncertainty {, }]]
  }
  if {$between} { lappend lines "uncertainty between clocks: $between settings" }
  return $lines
}
foreach line [clock_lines] { puts $line }

# leaf loads of a net and of the nets below its hierarchical pins
proc net_loads {net} {
  set loads {}
  set pins [$net pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![$pin is_hierarchical]} {
      if {[$pin is_load]} { lappend loads $pin }
    } elseif {[sta::pin_direction $pin] eq "input" && [[$pin term] net] ne "NULL"} {
      lappend loads {*}[net_loads [[$pin term] net]]
    }
  }
  $pins finish
  return $loads
}

proc inside_loads {pin} {
  set net [[$pin term] net]
  if {$net eq "NULL"} { return {} }
  net_loads $net
}

# driver and fanout of the flat net on a pin
proc net_driver {pin} {
  set driver "none"
  set fanout 0
  set pins [[$pin net] connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_hierarchical]} continue
    if {[$other is_top_level_port]} {
      if {[sta::pin_direction $other] eq "input"} { set driver "[get_full_name $other] (port)" } else { incr fanout }
    } elseif {[$other is_driver]} {
      set driver "[get_full_name [$other instance]] ([get_property [$other instance] ref_name])"
    } elseif {[$other is_load]} {
      incr fanout
    }
  }
  $pins finish
  list $driver $fanout
}

set faults {}

# scan_en at the mode's value behind every partition pin
set scan_value [dict get {func 0 shift 1} $mode]
set held 0
set unheld {}
foreach part $parts {
  foreach load [inside_loads [get_pins $part/scan_en]] {
    if {[sta::pin_sim_logic_value $load] eq $scan_value} {
      incr held
    } else {
      lappend unheld [get_full_name $load]
    }
  }
}
puts "scan_en at $scan_value on $held partition loads, otherwise on [llength $unheld]"
foreach name [lrange $unheld 0 9] { puts "  not at $scan_value: $name" }
if {!$held || [llength $unheld]} { lappend faults "scan_en not at $scan_value" }

# registers with no clock drop out of timing without a failing path
sta::redirect_string_begin
check_setup -verbose -no_clock -unconstrained_endpoints
set unchecked [sta::redirect_string_end]
puts -nonewline $unchecked
if {[string trim $unchecked] ne ""} { lappend faults "unclocked or unconstrained endpoints" }

# whole design, setup and hold at each corner
set sides {max min}
foreach side $sides {
  set check [dict get {max setup min hold} $side]
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set failing [llength [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]]
  puts [format "%s %s %s: worst %.1f ps, total %.1f ps, failing endpoints %d" $mode $corner $check $worst $total $failing]
  if {$worst < 0} { lappend faults "$check at $corner" }
}

# paths across partition boundaries
set into {}
foreach pin [get_pins -filter "direction == input" u_part*/*] {
  if {[get_property $pin name] ne "clk"} { lappend into $pin }
}
set out [get_pins -filter "direction == output" u_part*/*]
foreach side $sides {
  set check [dict get {max setup min hold} $side]
  set crossing [find_timing_paths -path_delay $side -through [concat $into $out] -slack_max 0 \
                  -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
  puts "$mode $corner $check, failing boundary paths: [llength $crossing]"
  puts "     slack  startpoint -> endpoint"
  foreach path_end $crossing {
    puts [path_line $path_end]
  }
  dict for {way pins} [dict create "into the partitions" $into "out of the partitions" $out] {
    puts "$mode $corner $check, worst $count paths $way"
    puts "     slack  startpoint -> endpoint"
    # the count holds for each path group, so the groups are merged and cut
    set worst [find_timing_paths -path_delay $side -through $pins -group_path_count $count \
                 -endpoint_path_count 1 -sort_by_slack]
    foreach path_end [lrange $worst 0 [expr {$count - 1}]] {
      puts [path_line $path_end]
    }
  }
}

# electrical, at SS in the functional mode
if {$mode eq "func" && $corner eq "slow"} {
  set violations {}

  # Liberty's limits and the SDC's
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits
  set report [sta::redirect_string_end]
  set listed {slew {} capacitance {} fanout {}}
  set section ""
  foreach line [split $report \n] {
    if {[regexp {^max (slew|capacitance|fanout)$} $line -> section]} continue
    if {[regexp {^(\s*|-+|Pin\s+Limit\s+\w+\s+Slack)$} $line]} continue
    if {$section eq "" ||
        ![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]*\s*\(VIOLATED\)$} $line -> name limit value]} {
      error "flat_timing: report_check_types line not read: '$line'"
    }
    dict lappend listed $section [list $name $value $limit]
  }
  dict for {kind rows} $listed {
    set counted [sta::max_${kind}_violation_count]
    if {[llength $rows] != $counted} { error "flat_timing: $counted $kind violations, [llength $rows] read" }
  }

  # The top's flow sets a fanout limit on the whole design for its own
  # repair, so flat timing reports it on partition drivers too. The partition
  # is signed off with its own limits, and its constraints set no fanout
  # limit, so its drivers are left out and counted.
  set inside 0
  set inside_limits {}
  dict for {kind rows} $listed {
    foreach row $rows {
      lassign $row name value limit
      if {$kind eq "fanout" && [regexp {^u_part\d+/} $name]} {
        incr inside
        lappend inside_limits [format %g $limit]
        continue
      }
      lappend violations [list $kind $name $value $limit {*}[net_driver [sta::get_port_pin_error pin $name]]]
    }
  }
  set remaining [expr {[llength [dict get $listed fanout]] - $inside}]
  puts "electrical: [llength [dict get $listed slew]] slew and [llength [dict get $listed capacitance]] capacitance violations listed"
  if {$inside} {
    puts "electrical: the fanout limit of [join [lsort -unique -real $inside_limits] { and }], which the top's flow sets on\
      the whole design, is reported on $inside partition drivers; they are left out because the partition is signed off\
      with its own limits, and $remaining fanout violations remain"
  } else {
    puts "electrical: the top's fanout limit is reported on no partition driver, and $remaining fanout violations remain"
  }

  # Partition inputs are held to the transition that the partition is timed
  # with. OpenSTA takes no slew limit on a hierarchical pin, so each input's
  # edge is read at the first cell inputs behind it, and held to the slew that
  # the partition's own timing gives those same cell inputs
  # (part_input_slews.tcl, with the partition's driving cell at each input):
  # the partition's wire lies between the pin and those inputs in both, and
  # the pin's max_transition in the partition's view is the edge before it.
  set limits [dict create]
  set table [open [input HPXL_PART_INPUT_SLEWS]]
  foreach line [split [string trim [read $table]] \n] {
    if {![regexp {^(\S+) ([0-9.]+) ([0-9.]+)$} $line -> name at_loads at_pin]} {
      error "flat_timing: partition input slew line not read: '$line'"
    }
    dict set limits $name $at_loads
  }
  close $table
  if {![dict size $limits]} { error "flat_timing: no partition input slews in $::env(HPXL_PART_INPUT_SLEWS)" }
  set steps {40 60 80 100 150 200 300}
  set over [lmap step $steps {expr 0}]
  set unloaded 0
  foreach pin $into {
    set loads [inside_loads $pin]
    if {![llength $loads]} {
      incr unloaded
      continue
    }
    set slew [tcl::mathfunc::max {*}[lmap load $loads {get_property $load slew_max}]]
    set over [lmap step $steps number $over {expr {$number + ($slew > $step)}}]
    if {![dict exists $limits [get_property $pin name]]} {
      error "flat_timing: the partition's own timing gives [get_property $pin name] no slew at its cell inputs"
    }
    set transition [dict get $limits [get_property $pin name]]
    if {$slew > $transition} {
      lappend violations [list input [get_full_name $pin] $slew $transition {*}[net_driver [lindex $loads 0]]]
    }
  }
  puts "partition inputs: [llength $into], of which $unloaded drive nothing inside"
  puts "partition inputs over a slew of [join [lmap step $steps {format "%d ps" $step}] {, }]: [join $over {, }]"

  puts "electrical violations: [llength $violations]"
  if {[llength $violations]} {
    puts [format "  %-11s %-44s %8s %8s  %-44s %6s" check pin value limit driver fanout]
    foreach kind {slew capacitance fanout input} {
      foreach row [lsort -real -decreasing -index 2 [lsearch -all -inline -index 0 $violations $kind]] {
        puts [format "  %-11s %-44s %8.1f %8.1f  %-44s %6d" {*}$row]
      }
    }
    lappend faults electrical
  }
}

if {[llength $faults]} {
  puts "flat_timing $mode $corner: FAIL ([join $faults {, }])"
  exit 1
}
puts "flat_timing $mode $corner: PASS"
