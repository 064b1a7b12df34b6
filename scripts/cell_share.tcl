if {![info exists ::env(HPXL_ODB)] || ![file exists $::env(HPXL_ODB)]} {
  error "cell_share: HPXL_ODB names no database: [expr {[info exists ::env(HPXL_ODB)] ? $::env(HPXL_ODB) : {unset}}]"
}
read_db $::env(HPXL_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cells 0
set area 0.0
set slvt 0
set slvt_area 0.0
set hold 0
set hold_area 0.0
set left_out 0
set macros 0
set odd {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }

  # Taps, end caps, fillers, decaps and antenna diodes are left out of both
  # shares. They carry no logic, the flow inserts fillers and decaps in every
  # threshold flavour to fill space, and their number follows the core area.
  set type [$master getType]
  if {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
    incr left_out
    continue
  }
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  set area [expr {$area + $size}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
    set slvt_area [expr {$slvt_area + $size}]
  }

  # repair_timing names the buffers of its hold repair hold1, hold2 and so on
  if {[regexp {(^|/)hold\d+$} [$inst getName]]} {
    incr hold
    set hold_area [expr {$hold_area + $size}]
    if {![string match BUF* [$master getName]]} { lappend odd "[$inst getName] ([$master getName])" }
  }
}
if {$cells == 0} { error "cell_share: [$block getName] holds no standard cell" }

set slvt_share [expr {100.0 * $slvt / $cells}]
set hold_share [expr {100.0 * $hold_area / $area}]
set faults {}
puts "level [$block getName], database $::env(HPXL_ODB)"
puts [format "standard cells %d, %.1f um2; left out: %d physical-only cells, %d macros" $cells $area $left_out $macros]
puts [format "SLVT cells %d of %d, %.2f%% (%.2f%% of cell area); limit 32%%" $slvt $cells $slvt_share [expr {100.0 * $slvt_area / $area}]]
if {$slvt_share > 32.0} { lappend faults "SLVT share" }
puts [format "hold buffers %d, %.1f um2, %.2f%% of cell area; limit under 8%%" $hold $hold_area $hold_share]
if {$hold_share >= 8.0} { lappend faults "hold-buffer area" }
if {[llength $odd]} {
  puts "named as hold buffers but no buffer: [join [lrange $odd 0 9] {, }]"
  lappend faults "hold names"
}

if {[llength $faults]} {
  puts "cell_share [$block getName]: FAIL ([join $faults {, }])"
  exit 1
}
puts "cell_share [$block getName]: PASS"
