# The top's final SDC with the period of clk halved, as if the block were
# timed for twice its clock rate. Setup fails at FF as well as at SS, while
# hold, which compares the same edge, is left as it was. Flat timing at FF
# must fail on setup alone.
lassign $argv source target
set in [open $source]
set out [open $target w]
set halved 0
while {[gets $in line] >= 0} {
  if {[regexp {^(create_clock -name clk -period )([0-9.]+)( .*)$} $line -> head period tail]} {
    set line "$head[format %.4f [expr {$period / 2.0}]]$tail"
    puts "clk period $period halved to [format %.4f [expr {$period / 2.0}]] in $target"
    incr halved
  }
  puts $out $line
}
close $in
close $out
if {$halved != 1} { error "$halved clk clocks in $source, not one" }
