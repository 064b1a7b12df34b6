# slew guard of the top's timing ECO, by the cells' own limit
# flow/common/eco_swap.tcl keeps a swap when the worst slew at the cell pins
# of the swapped cell's nets stays under one ceiling, a share of
# sta::max_slew_check_limit, or does not rise. That limit is the one at the
# pin of least slew slack in the whole design, and at the top that is a
# partition input, whose limit the partition's fast view gives as 18 to 19 ps
# (T23: 18.6 ps, so a ceiling of 16.7 ps). Any swap to a slower voltage raises
# its output's slew, so a hold swap stayed only on nets under 16.7 ps: T23's
# ECO undid four of them, among them the one gate on the path that then
# missed hold at FF by 0.989 ps (INVx1, 29.1 ps before the swap and 33.2 ps
# after it, against the cells' 320 ps).
#
# This step, sourced ahead of the swaps, redefines the procedure that judges a
# swap. The common rule still keeps a swap. Otherwise a swap on nets that
# reach no partition pin stays when the worst slew at their cell pins is under
# the ECO's slew margin of the cells' own limit (HPXL_ECO_SLEW_LIMIT, the
# cells' default_max_transition). Nets that reach a partition pin keep the
# common rule alone, since their limits differ by corner and pin.

# whether any signal net of the instance reaches a partition pin
proc hpxl_eco_on_partition {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach member [$net getITerms] {
      if {[[[$member getInst] getMaster] isBlock]} {
        return 1
      }
    }
  }
  return 0
}

proc hpxl_eco_slew_kept {inst before ceiling} {
  set after [hpxl_eco_slew $inst]
  if {$after <= $ceiling || $after <= $before} {
    return 1
  }
  if {[hpxl_eco_on_partition $inst]} {
    return 0
  }
  set cells [expr {$::env(HPXL_ECO_SLEW_LIMIT) * (100 - $::env(HPXL_ECO_SLEW_MARGIN)) / 100.0}]
  return [expr {$after <= $cells}]
}

puts [format "hpxl eco: slew guard, cells' ceiling %.1f ps, common ceiling %.1f ps" \
  [expr {$::env(HPXL_ECO_SLEW_LIMIT) * (100 - $::env(HPXL_ECO_SLEW_MARGIN)) / 100.0}] \
  [expr {[sta::max_slew_check_limit] * (100 - $::env(HPXL_ECO_SLEW_MARGIN)) / 100.0}]]
