# Driver sizes chosen by eco_resize.tcl, applied on the routed database. Every
# cell but the resized ones is locked while the placement is legalized. The
# nets are then routed again from new guides, every net and not only those on
# the cells that changed: with the other nets' wires kept, the detailed router
# stopped on a partition trial when it tore up an untouched net whose pin it
# had given no access point (DRT-1231).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source $::env(HPXL_ROOT)/flow/common/net_names.tcl

set sizes $::env(RESULTS_DIR)/5_eco_resize.tcl
if {![file exists $sizes]} {
  error "hpxl resize: no size list $sizes"
}
set file [open $sizes]
set resized [dict create]
set splits {}
foreach line [split [read $file] \n] {
  if {[regexp {^replace_cell \{(.+)\} (\S+)$} $line -> name master]} {
    dict set resized $name $master
  } elseif {[string match "split_net *" $line] && [llength $line] == 6} {
    lappend splits [lrange $line 1 end]
  } elseif {$line ne "" && ![string match "#*" $line]} {
    error "hpxl resize: unparsed line in $sizes: $line"
  }
}
close $file
puts "hpxl resize: [dict size $resized] sizes and [llength $splits] net splits to apply from $sizes"

set block [ord::get_db_block]
remove_fillers

# placement before the ECO
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

dict for {name master} $resized {
  replace_cell $name $master
}

# legalize the resized cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $resized [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Each split takes a new buffer at the centre of the loads that it moves,
# fed from the net, and driving those loads on a net of its own.
set number 0
foreach split $splits {
  lassign $split net_name master x y pins
  set net [$block findNet $net_name]
  set cell [[ord::get_db] findMaster $master]
  if {$net eq "NULL" || $cell eq "NULL"} {
    error "hpxl resize: split of $net_name with $master names no net or cell"
  }
  incr number
  set buffer [odb::dbInst_create $block $cell eco_split_$number]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block eco_split_${number}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach pin $pins {
    lassign $pin inst_name terminal
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $terminal] eq "NULL"} {
      error "hpxl resize: split of $net_name names no pin $inst_name/$terminal"
    }
    set iterm [$inst findITerm $terminal]
    $iterm disconnect
    $iterm connect $output
  }
}
global_connect
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# cells that changed or moved, and every routed wire
set moved 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] ||
      [dict get $before [$inst getName]] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
set cleared 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "hpxl resize: $moved cells changed or moved, wires of $cleared nets removed"

# guides for every net, with the flow's layer adjustments
source_step_tcl PRE GLOBAL_ROUTE
set access ""
append_env_var access dbProcessNode -db_process_node 1
append_env_var access VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
pin_access {*}$access
set route_args [expr {[env_var_exists_and_non_empty GLOBAL_ROUTE_ARGS] ? $::env(GLOBAL_ROUTE_ARGS) : {}}]
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_resize.rpt {*}$route_args

# detailed routing with the flow's settings
set arguments ""
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
set drc_report $::env(REPORTS_DIR)/5_eco_resize_drc.rpt
set arguments [concat [list -output_drc $drc_report] $arguments -verbose 1]

# markers left by the router
# A line of its report that is neither a marker's type, sources nor box stops
# the stage.
proc hpxl_markers {report} {
  set nets {}
  set markers 0
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^violation type:} $line]} {
      incr markers
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
        lappend nets $name
      }
    } elseif {![regexp {^\s*bbox = } $line] && [string trim $line] ne ""} {
      close $file
      error "hpxl resize: unparsed line in $report: $line"
    }
  }
  close $file
  return [list $markers [lsort -unique $nets]]
}

# The re-route of trial T11 sat at one M3 spacing marker from its 19th pass
# to its 47th, and the first route of T12 at one marker in the same place, a
# cluster of clock buffers under a supply strap's vias, where single passes
# grew to over half an hour. The route therefore stops after 30 passes, and
# markers left then stay in the database for sign-off's routing and DRC
# checks. A second call of the router, after removing the named net's wires,
# was tried on T11's clean routed database: its first pass found 79 spacing
# markers on M1 and M2, so there is no retry.
file delete -force $drc_report
detailed_route {*}$arguments -droute_end_iter 30
if {![file exists $drc_report]} { error "hpxl resize: no detailed-route report $drc_report" }
lassign [hpxl_markers $drc_report] markers marker_nets
if {$markers > 0} {
  puts "hpxl resize: warning: $markers route markers left, on nets: $marker_nets"
}

set rounds 0
set most_rounds [expr {[env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT] ? $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) : 5}]
while {[check_antennas] && $rounds < $most_rounds} {
  repair_antennas
  detailed_route {*}$arguments
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_resize_antennas.log
if {![design_is_routed]} {
  error "hpxl resize: nets left unrouted"
}

filler_placement $::env(FILL_CELLS)
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
