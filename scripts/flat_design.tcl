# the kit's Liberty warns on every output-port timing group
suppress_msg 1212

source [file join [file dirname [info script]] annotation.tcl]

proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$::script: $name is not set" }
  if {![file exists $::env($name)]} { error "$::script: $name names no file: $::env($name)" }
  return $::env($name)
}

# one corner per session
set corner $::env(HPXL_CORNER)
if {$corner ni {slow fast}} { error "$script: HPXL_CORNER is '$corner', not slow or fast" }
if {![info exists ::env(HPXL_LIBS)] || ![llength $::env(HPXL_LIBS)]} { error "$script: HPXL_LIBS names no Liberty file" }
foreach file $::env(HPXL_LIBS) {
  read_liberty $file
}

# both levels, linked flat
read_verilog [input HPXL_PART_NETLIST]
read_verilog [input HPXL_TOP_NETLIST]
link_design hpxl_top
puts "[string map {_ " "} $script], corner $corner"
foreach name {HPXL_TOP_NETLIST HPXL_TOP_SPEF HPXL_TOP_SDC HPXL_PART_NETLIST HPXL_PART_SPEF} {
  puts [format "  %-18s %s" $name $::env($name)]
}
set parts [lsort [lmap part [get_cells u_part*] {get_full_name $part}]]
if {$parts ne {u_part0 u_part1 u_part2 u_part3}} { error "$script: partition instances are '$parts'" }
foreach part $parts {
  set cell [get_cells $part]
  if {[get_property $cell ref_name] ne "hpxl_part" || ![get_property $cell is_hierarchical] ||
      ![llength [get_cells -quiet $part/*]]} {
    error "$script: $part is no linked hpxl_part"
  }
}

# A cell without a timing view would become a black box and drop its paths.
# Only physical cells may lack one.
set boxes {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  if {[get_property $cell liberty_cell] ne "NULL"} continue
  set master [get_property $cell ref_name]
  if {![regexp {^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_} $master]} { dict incr boxes $master }
}
if {[dict size $boxes]} { error "$script: cells without a timing view: $boxes" }

# parasitics
# The divider stays a slash whatever the SPEF declares: the reader then
# escapes a slash inside a name, as the netlist's escaped names need.
read_spef [input HPXL_TOP_SPEF]
foreach part $parts {
  read_spef -path $part [input HPXL_PART_SPEF]
}

# Drivers without parasitics, leaving out those that drive nothing (CTS dummy
# loads, unread register file outputs, unstitched scan inputs).
set annotation [hpxl_unannotated $script]
set missing [dict get $annotation missing]
set partial [dict get $annotation partial]
set unloaded [dict get $annotation unloaded]
puts "parasitics: [llength $missing] loaded drivers unannotated, $partial partially, $unloaded drivers with no load"
foreach name [lrange $missing 0 9] { puts "  unannotated: $name" }
if {[llength $missing] || $partial} {
  puts "$script $corner: FAIL (parasitics incomplete)"
  exit 1
}

# functional mode
# The top's final SDC holds the port budgets against the top's own registers,
# as its sign-off reads them.
proc functional_mode {} {
  read_sdc [input HPXL_TOP_SDC]
  set_case_analysis 0 [get_ports scan_en]
  set_propagated_clock [all_clocks]

  # The register files come with a typical view only, so they take twice the
  # derate, as in the partition's own constraints.
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]
}

# mode constraints, with the tree built
# In the shift mode the top's shift SDC is read as written on the top's own
# database, with its port budgets against the top's own registers, as in the
# functional mode. Sourced again here, it would take the mean clock arrival
# over the partitions' registers too. The partitions' own constraints are not
# read, because their clock comes through the top's tree and their port
# budgets give way to the paths that cross the boundary.
proc mode_constraints {} {
  if {![info exists ::env(HPXL_MODE)] || $::env(HPXL_MODE) ni {func shift}} {
    error "$::script: HPXL_MODE is not func or shift"
  }
  set mode $::env(HPXL_MODE)
  puts "mode $mode"
  if {$mode eq "func"} {
    functional_mode
  } else {
    read_sdc [input HPXL_TOP_SDC]
    set_propagated_clock [all_clocks]
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]
  }
  return $mode
}
