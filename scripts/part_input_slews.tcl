# The slew that the partition's own timing gives the first cell inputs behind
# each of its data inputs, at SS, for flat timing's partition-input check.
#
# OpenSTA takes no slew on a hierarchical pin, so flat timing reads a
# partition input's edge at the cell inputs behind it. Those lie past the
# partition's own wire, which slows the edge after the pin; held to the pin's
# max_transition, an input driven with exactly the partition's budgeted edge
# would still fail. Here the partition alone is timed as its sign-off times
# it (its netlist, its SPEF, its functional constraints with the driving cell
# at each input), and each input's worst slew at those same cell inputs is
# written out. An input whose flat edge stays at or under this value sees at
# most the transition that the partition was timed with.
#
# Inputs: HPXL_LIBS (SS views), HPXL_PART_NETLIST, HPXL_PART_SPEF, HPXL_PART_SDC;
# output: HPXL_PART_INPUT_SLEWS, one line per input: name, slew at the cell
# inputs in ps, slew at the pin in ps.
suppress_msg 1212
set script part_input_slews
source [file join [file dirname [info script]] annotation.tcl]

proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$::script: $name is not set" }
  if {![file exists $::env($name)]} { error "$::script: $name names no file: $::env($name)" }
  return $::env($name)
}
proc fail {reason} {
  puts "part_input_slews: FAIL ($reason)"
  exit 1
}

if {![info exists ::env(HPXL_LIBS)] || ![llength $::env(HPXL_LIBS)]} { error "$script: HPXL_LIBS names no Liberty file" }
if {![info exists ::env(HPXL_PART_INPUT_SLEWS)] || $::env(HPXL_PART_INPUT_SLEWS) eq ""} {
  error "$script: HPXL_PART_INPUT_SLEWS is not set"
}
foreach file $::env(HPXL_LIBS) {
  read_liberty $file
}
read_verilog [input HPXL_PART_NETLIST]
link_design hpxl_part
read_sdc [input HPXL_PART_SDC]
set_propagated_clock [all_clocks]
read_spef [input HPXL_PART_SPEF]
foreach name {HPXL_PART_NETLIST HPXL_PART_SPEF HPXL_PART_SDC} {
  puts [format "  %-18s %s" $name $::env($name)]
}
set annotation [hpxl_unannotated $script]
if {[llength [dict get $annotation missing]] || [dict get $annotation partial]} {
  fail "parasitics incomplete: [llength [dict get $annotation missing]] loaded drivers unannotated,\
    [dict get $annotation partial] partially"
}

set rows {}
set unloaded 0
set later 0
set worst_step 0.0
foreach port [get_ports -filter "direction == input" *] {
  set name [get_full_name $port]
  if {$name eq "clk"} continue
  # a netlist port is a net of the same name
  set net [get_nets -quiet $name]
  if {![llength $net] || [lsearch -exact [lmap other [get_ports -quiet -of_objects $net] {get_full_name $other}] $name] < 0} {
    fail "no net of input $name"
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {![llength $loads]} {
    incr unloaded
    continue
  }
  set at_pin [get_property $port slew_max]
  set at_loads [tcl::mathfunc::max {*}[lmap load $loads {get_property $load slew_max}]]
  if {![string is double -strict $at_pin] || ![string is double -strict $at_loads]} {
    fail "no slew at $name"
  }
  if {$at_loads > $at_pin} {
    incr later
  }
  set worst_step [expr {max($worst_step, $at_loads - $at_pin)}]
  lappend rows [format "%s %.2f %.2f" $name $at_loads $at_pin]
}
if {![llength $rows]} {
  fail "no data input with a load"
}
set file [open $::env(HPXL_PART_INPUT_SLEWS) w]
puts $file [join $rows \n]
close $file
puts "inputs: [llength $rows], of which $later reach their cell inputs slower than their pin;\
  $unloaded drive nothing; the largest step from pin to cell input [format %.1f $worst_step] ps"
puts "part_input_slews: written $::env(HPXL_PART_INPUT_SLEWS)"
