# top pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_centre [expr { ([$die xMin] + [$die xMax]) / 2 }]
set tech [ord::get_db_tech]
set pin_depth 0.24

# shader links beside their partitions
# Each shN_ pin sits level with the partition pin of the same name on the outer
# edge, so the link and its port buffer run straight across the edge channel
# on the partition's own M4 track.
set m4 [$tech findLayer M4]
set m4_width [expr { double([$m4 getWidth]) / $dbu }]
foreach bterm [$block getBTerms] {
  if { ![regexp {^sh([0-3])_(.*)$} [$bterm getName] -> index pin] } {
    continue
  }
  set part [$block findInst u_part$index]
  set iterm [$part findITerm $pin]
  if { $iterm eq "NULL" } {
    error "[$bterm getName] has no pin $pin on u_part$index"
  }
  set box [$iterm getBBox]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  if { [[$part getBBox] xMax] < $die_centre } {
    set x [expr { [$die xMin] / double($dbu) + $pin_depth / 2 }]
  } else {
    set x [expr { [$die xMax] / double($dbu) - $pin_depth / 2 }]
  }
  place_pin -pin_name [$bterm getName] -layer M4 -location [list $x $y] \
    -pin_size [list $pin_depth $m4_width] -force_to_die_boundary
}

# north edge
# clk is on the M5 track nearest the die centre, where the clock tree starts.
# The other groups follow it westward and eastward on every track, with four
# free tracks between groups and each bus in index order, so that every north
# pin lies over the spine. With the rasterizer and scan pins two tracks apart
# and all west of clk, those over u_part0 turned into the spine through the
# north channel, and detailed routing stalled at 346 violations in that corner
# (run T5).
set m5 [$tech findLayer M5]
set m5_width [expr { double([$m5 getWidth]) / $dbu }]
set tracks [[$block findTrackGrid $m5] getGridX]
set clock_track 0
for { set i 0 } { $i < [llength $tracks] } { incr i } {
  if { abs([lindex $tracks $i] - $die_centre) < abs([lindex $tracks $clock_track] - $die_centre) } {
    set clock_track $i
  }
}
set west_groups {rast_prim_*}
set east_groups {rst_n rast_quad_* apb_* scan_*}
set y [expr { [$die yMax] / double($dbu) - $pin_depth / 2 }]

proc ports_matching { block pattern } {
  set names {}
  foreach bterm [$block getBTerms] {
    if { [string match $pattern [$bterm getName]] } {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

place_pin -pin_name clk -layer M5 -location [list [expr { [lindex $tracks $clock_track] / double($dbu) }] $y] \
  -pin_size [list $m5_width $pin_depth] -force_to_die_boundary

set track [expr { $clock_track - 4 }]
foreach pattern $west_groups {
  foreach name [lreverse [ports_matching $block $pattern]] {
    place_pin -pin_name $name -layer M5 -location [list [expr { [lindex $tracks $track] / double($dbu) }] $y] \
      -pin_size [list $m5_width $pin_depth] -force_to_die_boundary
    incr track -1
  }
  incr track -4
}

set track [expr { $clock_track + 4 }]
foreach pattern $east_groups {
  foreach name [ports_matching $block $pattern] {
    place_pin -pin_name $name -layer M5 -location [list [expr { [lindex $tracks $track] / double($dbu) }] $y] \
      -pin_size [list $m5_width $pin_depth] -force_to_die_boundary
    incr track 1
  }
  incr track 4
}

# every port placed, and fixed for the pin placer of the placement stage
foreach bterm [$block getBTerms] {
  if { [llength [$bterm getBPins]] == 0 } {
    error "port [$bterm getName] matches no pin group"
  }
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
