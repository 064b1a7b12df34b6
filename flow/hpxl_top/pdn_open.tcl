source $::env(HPXL_ROOT)/flow/common/checks.tcl

# open the clock corridor again
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  if { [[[$obstruction getBBox] getTechLayer] getName] in {M6 M7} } {
    odb::dbObstruction_destroy $obstruction
  }
}

# every supply pin on its net and every net on the grid
hpxl_check_supplies floorplan

# cells clear of the strap ends at the spine's edges
# The core grid's M5 pair that meets the partitions' halo at the spine's west
# edge is cut to stubs about 6 um long in the channels, each with a column of
# vias down to the rails. The first detailed route of T12 to T19 held one M3
# spacing marker for its last passes under the stub at the spine's north-west
# mouth, where the clock tree had put a cluster of leaf buffers. Cells are
# kept out from under every such stub.
set dbu [$block getDbUnitsPerMicron]
set margin [expr {10 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "hpxl_part"} continue
  set box [$inst getBBox]
  lappend edges [expr {[$box xMax] < $centre_x ? [$box xMax] : [$box xMin]}]
}
set stubs 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
      foreach edge [lsort -unique $edges] {
        if {[$box xMax] < $edge - $halo_x || [$box xMin] > $edge + $halo_x} continue
        odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [$box yMin] \
          [expr {[$box xMax] + $margin}] [$box yMax]
        incr stubs
      }
    }
  }
}
utl::report "$stubs M5 supply stubs at the spine's edges kept clear of cells"
