# Runs the top's slew step (flow/hpxl_top/eco_slew.tcl) on a placed database
# with placement parasitics, to exercise its mechanics outside the top's flow.
# The ECO's procedures come from flow/common/eco_swap.tcl. Run through ORFS's
# 'run' target on a copy of a level's work folder holding 4_cts.odb/.sdc, with
# a low HPXL_ECO_SLEW_LIMIT so that many nets are over it, for example:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/hpxl_part/config.mk \
#     WORK_HOME=COPY NUM_CORES=2 DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" \
#     RUN_SCRIPT=$PWD/tests/cases/eco_slew_harness.tcl RUN_LOG_NAME_STEM=slew_harness \
#     HPXL_ECO_SLEW_LIMIT=120 HPXL_ECO_HOLD_MARGIN=8 run
# Its figures are not the design's: the parasitics are estimates and the limit
# is not the design's.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
estimate_parasitics -placement
set src [open $::env(HPXL_ROOT)/flow/common/eco_swap.tcl]
set text [read $src]
close $src
foreach name {hpxl_eco_ps hpxl_eco_variant hpxl_eco_slower hpxl_eco_faster hpxl_eco_pin_slack hpxl_eco_output_net} {
  set body ""
  set inside 0
  foreach line [split $text \n] {
    if {[string match "proc $name *" $line]} { set inside 1 }
    if {$inside} { append body $line \n }
    if {$inside && $line eq "\}"} break
  }
  eval $body
}
set swapped {}
puts "harness: [sta::max_slew_violation_count] pins over the cells' limits"
source $::env(HPXL_ROOT)/flow/hpxl_top/eco_slew.tcl
puts "harness: swapped [llength $swapped]: [lrange $swapped 0 4]"
