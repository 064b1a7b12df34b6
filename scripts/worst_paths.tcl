# The three worst setup and hold paths of one level alone, or of both levels
# timed flat, in one mode and corner per session, written to a short text
# file: for each path its startpoint and endpoint, its slack, the clock
# arrival at the launching and the capturing register, and the largest cell
# delay and the largest net delay on the data path.
#
# HPXL_LEVEL is hpxl_part or hpxl_top for a level alone, run in openroad on
# the level's final database (HPXL_ODB) with its SPEF (HPXL_SPEF) and its
# constraints of the mode (HPXL_SDC), with the partition's timing views among
# HPXL_LIBS for the top. It is flat for both levels, run in sta on the data
# that flat timing reads (flat_design.tcl). Sign-off keeps its own path
# reports, five paths for each path group without the cells' input pins, so
# cell and net delays are not apart there, and the levels are timed here.
# HPXL_CHECKS lists the checks to write (setup, hold), HPXL_WORST_PATHS the
# file.

set script worst_paths
set count 3

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$::script: $name is not set" }
  return $::env($name)
}

set level [setting HPXL_LEVEL]
set checks [setting HPXL_CHECKS]
set written [setting HPXL_WORST_PATHS]
if {$level ni {hpxl_part hpxl_top flat}} { error "$script: HPXL_LEVEL is '$level', not hpxl_part, hpxl_top or flat" }
if {![llength $checks] || [llength [lsearch -all -inline -not -regexp $checks {^(setup|hold)$}]]} {
  error "$script: HPXL_CHECKS is '$checks', not setup, hold or both"
}

if {$level eq "flat"} {
  if {[info commands ::ord::get_db] ne ""} { error "$script: flat timing runs in sta, not openroad" }
  source [file join [file dirname [info script]] flat_design.tcl]
  set mode [mode_constraints]
  set data [list "  top netlist $::env(HPXL_TOP_NETLIST)" "  top SPEF $::env(HPXL_TOP_SPEF)" \
              "  top SDC $::env(HPXL_TOP_SDC)" "  partition netlist $::env(HPXL_PART_NETLIST)" \
              "  partition SPEF $::env(HPXL_PART_SPEF)"]
} else {
  if {[info commands ::ord::get_db] eq ""} { error "$script: a level alone is read from its database in openroad" }
  source [file join [file dirname [info script]] annotation.tcl]
  set corner [setting HPXL_CORNER]
  if {$corner ni {slow fast}} { error "$script: HPXL_CORNER is '$corner', not slow or fast" }
  set mode [setting HPXL_MODE]
  if {$mode ni {func shift}} { error "$script: HPXL_MODE is '$mode', not func or shift" }
  foreach file [setting HPXL_LIBS] {
    read_liberty $file
  }
  set odb [setting HPXL_ODB]
  read_db $odb
  set design [[ord::get_db_block] getName]
  if {$design ne $level} { error "$script: $odb holds $design, not $level" }

  # sign-off writes a bar as the divider when names hold slashes
  set spef [setting HPXL_SPEF]
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  read_spef $spef
  sta::set_path_divider /
  set annotation [hpxl_unannotated $script]
  set missing [llength [dict get $annotation missing]]
  set partial [dict get $annotation partial]
  puts "parasitics: $missing loaded drivers unannotated, $partial partially"
  if {$missing || $partial} {
    puts "$script $level $mode $corner: FAIL (parasitics incomplete)"
    exit 1
  }

  # the level's constraints as its sign-off reads them, with the tree built
  if {$mode eq "func"} {
    set ::env(SCAN_EN) 0
  } else {
    unset -nocomplain ::env(SCAN_EN)
  }
  set ::clock_tree_built 1
  set sdc [setting HPXL_SDC]
  source $sdc
  set_propagated_clock [all_clocks]
  set data [list "  database $odb" "  SPEF $spef" "  SDC $sdc"]
}
if {[sta::unit_scale_abbrev_suffix time] ne "ps"} { error "$script: the time unit is [sta::unit_scale_abbrev_suffix time], not ps" }

# report_checks' full report of one path, with the clock paths, the cells'
# input pins and the nets
set options {-format full_clock_expanded -digits 3 -fields {input_pin net} -no_line_splits}
sta::parse_report_path_options $script options full 1

proc path_text {path_end} {
  sta::redirect_string_begin
  sta::report_path_ends [list $path_end]
  return [sta::redirect_string_end]
}

# The report's lines as entries of kind pin or step (a clock edge, a latency,
# an external delay, uncertainty, a library time), each with its delay and
# time; a pin followed by its net is a driver. Returns the launch and capture
# entries and the slack; any other line is an error.
proc read_path {text} {
  set part launch
  set entries {launch {} capture {}}
  set slack ""
  set number {-?[0-9]+\.[0-9]+}
  foreach line [split $text \n] {
    if {[regexp {^(Startpoint|Endpoint|Path Group|Path Type|Scene|Corner): } $line] ||
        [regexp {^\s*(Delay\s+Time\s+Description|-+)?\s*$} $line]} continue
    if {[regexp {^\s+(\S+) \(net\)$} $line -> net]} {
      if {$part eq "summary" || ![llength [dict get $entries $part]]} { error "$::script: net line out of place: '$line'" }
      set last [lindex [dict get $entries $part] end]
      dict set last net $net
      dict set entries $part [lreplace [dict get $entries $part] end end $last]
    } elseif {[regexp "^\\s+($number)\\s+($number) (\[v^\]) (\\S+) \\((\[^()\]+)\\)\$" $line -> delay time edge pin cell]} {
      if {$part eq "summary"} { error "$::script: pin line out of place: '$line'" }
      dict lappend entries $part [dict create kind pin delay $delay time $time pin $pin cell $cell]
    } elseif {[regexp "^\\s+($number)\\s+($number) (?:\[v^\] )?\\s*(\\S.*)\$" $line -> delay time what]} {
      if {$part eq "summary"} { error "$::script: step line out of place: '$line'" }
      dict lappend entries $part [dict create kind step delay $delay time $time what $what]
    } elseif {[regexp "^\\s+($number)\\s+data arrival time\$" $line]} {
      if {$part eq "launch"} { set part capture }
    } elseif {[regexp "^\\s+($number)\\s+data required time\$" $line]} {
      if {$part eq "capture"} { set part summary }
    } elseif {[regexp "^\\s+($number)\\s+slack \\((MET|VIOLATED)\\)\$" $line -> slack]} {
    } else {
      error "$::script: report line not read: '$line'"
    }
  }
  if {$part ne "summary" || $slack eq ""} { error "$::script: path report not read to its slack:\n$text" }
  list [dict get $entries launch] [dict get $entries capture] $slack
}

# the clock and edge time of a part, from its clock edge step; empty without
proc clock_edge {entries} {
  foreach entry $entries {
    if {[dict get $entry kind] eq "step" &&
        [regexp {^clock (\S+) \((rise|fall) edge\)$} [dict get $entry what] -> clock edge]} {
      return [list $clock $edge [dict get $entry time]]
    }
  }
  return {}
}

# where and when the clock reaches the register: the last clock pin before
# the data path, or the last pin of the capture part; a port budget's
# reference pin stands in for the register outside
proc clock_arrival {entries edge} {
  if {![llength $edge]} { return "no clock" }
  lassign $edge clock direction at
  set pins [lsearch -all -inline -index 1 $entries pin]
  if {![llength $pins]} {
    return [format "%s %s at %.1f ps, ideal" $clock $direction $at]
  }
  set last [lindex $pins end]
  format "%s %s at %.1f ps reaches %s %.1f ps later" $clock $direction $at [dict get $last pin] \
    [expr {[dict get $last time] - $at}]
}

proc signed {value} { format %+.1f $value }

# one path, in four lines
proc path_lines {check rank path_end} {
  set points [get_property $path_end points]
  lassign [read_path [path_text $path_end]] launch capture slack
  set reported [get_property $path_end slack]
  if {abs($slack - $reported) > 0.01} { error "$::script: report slack $slack, path slack $reported" }

  # the data path is the launch part's last pins, one for each point
  set pin_indices [lsearch -all -index 1 $launch pin]
  if {[llength $pin_indices] < [llength $points]} { error "$::script: [llength $points] points, [llength $pin_indices] pins in the report" }
  set first [lindex $pin_indices end-[expr {[llength $points] - 1}]]
  set start_name [get_full_name [get_property $path_end startpoint]]
  if {[string map {\\ {}} [dict get [lindex $launch $first] pin]] ne [string map {\\ {}} $start_name]} {
    error "$::script: the data path starts at [dict get [lindex $launch $first] pin], not at $start_name"
  }
  set data [lrange $launch $first end]
  set before [lrange $launch 0 [expr {$first - 1}]]
  if {[llength $before] && [dict get [lindex $before end] kind] eq "step" &&
      [dict get [lindex $before end] what] eq "input external delay"} {
    set before [lrange $before 0 end-1]
  }

  # cells at the drivers, nets at the loads
  set cell {0 "" ""}
  set wire {0 "" ""}
  set net ""
  foreach entry $data {
    set delay [dict get $entry delay]
    if {[dict exists $entry net]} {
      if {$delay > [lindex $cell 0] || [lindex $cell 1] eq ""} {
        set cell [list $delay [dict get $entry pin] [dict get $entry cell]]
      }
      set net [dict get $entry net]
    } elseif {$net ne ""} {
      if {$delay > [lindex $wire 0] || [lindex $wire 1] eq ""} {
        set wire [list $delay [dict get $entry pin] $net]
      }
    }
  }

  set lines {}
  lappend lines [format "%s %d: slack %s ps (%s, %s)" $check $rank [signed $slack] [$path_end check_role] \
                   [expr {[llength [clock_edge $launch]] ? "[lindex [clock_edge $launch] 0] to [lindex [clock_edge $capture] 0]" : "no launching clock"}]]
  lappend lines "  from [get_full_name [get_property $path_end startpoint]]: [clock_arrival $before [clock_edge $launch]]"
  lappend lines "  to   [get_full_name [get_property $path_end endpoint]]: [clock_arrival $capture [clock_edge $capture]]"
  lappend lines [format "  largest cell delay %.1f ps at %s (%s), largest net delay %s" {*}$cell \
                   [expr {[lindex $wire 1] eq "" ? "none" : [format "%.1f ps to %s on %s" {*}$wire]}]]
  return $lines
}

set report [list "$script [string map {flat "flat, both levels"} $level], mode $mode, corner $corner" {*}$data \
              "  times in ps; at a port the clock is the one at its budget's reference pin"]
foreach check $checks {
  set side [dict get {setup max hold min} $check]
  # the count holds for each path group, so the groups are merged and cut
  set path_ends [lrange [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 \
                           -sort_by_slack] 0 [expr {$count - 1}]]
  if {![llength $path_ends]} { error "$script: no $check path" }
  set rank 0
  foreach path_end $path_ends {
    lappend report {*}[path_lines $check [incr rank] $path_end]
  }
}

file mkdir [file dirname $written]
set file [open $written w]
puts $file [join $report \n]
close $file
puts [join $report \n]
puts "$script $level $mode $corner: written to $written"
