# threshold-voltage swaps chosen on this database by eco_swap.tcl
set swaps $::env(RESULTS_DIR)/6_eco_swap.tcl
if {![file exists $swaps]} {
  error "hpxl eco: no swap list $swaps"
}
source $swaps
set file [open $swaps]
puts "hpxl eco: applied [regexp -all -line {^replace_cell} [read $file]] swaps from $swaps"
close $file
