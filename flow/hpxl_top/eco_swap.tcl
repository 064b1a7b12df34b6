# The top's timing ECO: the swaps of flow/common/eco_swap.tcl with the top's
# steps (HPXL_ECO_STEPS), then the launching flops of the hold paths that the
# gate swaps left under the hold margin (eco_hold_flops.tcl). The flops' swaps
# are added to the swap list that the final report applies.
source $::env(HPXL_ROOT)/flow/common/eco_swap.tcl

set first [llength $swapped]
hpxl_eco_hold_flops left
set commands [open $::env(RESULTS_DIR)/6_eco_swap.tcl a]
puts $commands "# launching flops of hold paths left by the gate swaps, written by flow/hpxl_top/eco_swap.tcl"
foreach swap [lrange $swapped $first end] {
  lassign $swap name old new
  puts "hpxl eco: $name $old -> $new"
  puts $commands "replace_cell {$name} $new"
}
close $commands
hpxl_eco_report "after the flops"
foreach check {max min} limit [list $setup_limit $hold_limit] {
  foreach path [find_timing_paths -path_delay $check -slack_max $limit -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    puts [format "hpxl eco: left after the flops %s %.1f ps %s to %s" $check \
      [hpxl_eco_ps [sta::time_ui_sta [get_property $path slack]]] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
