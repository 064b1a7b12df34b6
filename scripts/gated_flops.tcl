# usage: HPXL_ODB=6_final.odb openroad -exit -no_init scripts/gated_flops.tcl

if {![info exists ::env(HPXL_ODB)] || ![file exists $::env(HPXL_ODB)]} {
  puts "gated_flops: FAIL no database (HPXL_ODB=[expr {[info exists ::env(HPXL_ODB)] ? $::env(HPXL_ODB) : {}}])"
  exit 1
}
read_db $::env(HPXL_ODB)
set block [[[ord::get_db] getChip] getBlock]
puts "gated_flops: [$block getName] from $::env(HPXL_ODB)"

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc is_gate {master} {
  return [string match ICG* [$master getName]]
}

proc is_flop {master} {
  return [expr {[$master getType] eq "CORE" && [$master isSequential] && ![is_gate $master]}]
}

proc is_register_file {master} {
  return [expr {[$master getType] eq "BLOCK" && [string match fakeregfile_* [$master getName]]}]
}

# a clock buffer, inverter or other cell that passes one input to one output
proc is_clock_stage {master} {
  if {[$master getType] ne "CORE" || [$master isSequential]} {
    return 0
  }
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {$outputs == 1}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Each sink is counted under the nearest gate above it, so a flop behind
# two gates counts once, for the lower gate.
proc walk {net gate} {
  global flops_behind register_pins_behind lower_gates other_sinks gated visited
  if {$net eq "NULL" || [info exists visited([$net getId])]} {
    return
  }
  set visited([$net getId]) 1
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    set clock_pin [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}]
    if {[is_gate $master] && $clock_pin} {
      lappend lower_gates($gate) [plain [$inst getName]]
    } elseif {[is_flop $master] && $clock_pin} {
      incr flops_behind($gate)
      set gated([$inst getId]) $gate
    } elseif {[is_register_file $master] && $clock_pin} {
      incr register_pins_behind($gate)
    } elseif {[is_clock_stage $master]} {
      walk [output_net $inst] $gate
    } else {
      lappend other_sinks($gate) "[plain [$inst getName]]/$pin ([$master getName])"
    }
  }
}

# every clock gate at the level
set gates {}
foreach inst [$block getInsts] {
  if {[is_gate [$inst getMaster]]} {
    lappend gates $inst
  }
}

set faults {}
foreach inst $gates {
  set gate [$inst getId]
  set flops_behind($gate) 0
  set register_pins_behind($gate) 0
  set lower_gates($gate) {}
  set other_sinks($gate) {}
  set net [output_net $inst]
  if {$net eq "NULL"} {
    lappend faults "[plain [$inst getName]] drives no net"
    continue
  }
  walk $net $gate
}

puts [format "%-46s %-20s %7s %9s %6s" gate master flops "rf pins" "gates"]
set flops_sum 0
set register_pins_sum 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  set gate [$inst getId]
  puts [format "%-46s %-20s %7d %9d %6d" [plain [$inst getName]] [[$inst getMaster] getName] \
    $flops_behind($gate) $register_pins_behind($gate) [llength $lower_gates($gate)]]
  incr flops_sum $flops_behind($gate)
  incr register_pins_sum $register_pins_behind($gate)
  foreach sink $other_sinks($gate) {
    lappend faults "[plain [$inst getName]] reaches $sink, which is neither a clock pin nor a clock stage"
  }
}

# flops by unit, from the first level of their names
set flops 0
set register_pins 0
set blocks {}
array set unit_flops {}
array set unit_gated {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_register_file $master]} {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "CLOCK"} {
        incr register_pins
      }
    }
  } elseif {[$master getType] eq "BLOCK"} {
    lappend blocks "[$inst getName] ([$master getName])"
  }
  if {![is_flop $master]} {
    continue
  }
  incr flops
  set name [plain [$inst getName]]
  set slash [string first / $name]
  set unit [expr {$slash < 0 ? "([$block getName])" : [string range $name 0 [expr {$slash - 1}]]}]
  incr unit_flops($unit)
  if {![info exists unit_gated($unit)]} {
    set unit_gated($unit) 0
  }
  if {[info exists gated([$inst getId])]} {
    incr unit_gated($unit)
  }
}

proc share {part whole} {
  return [expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}]
}

puts ""
puts [format "%-32s %7s %7s %8s" unit flops gated "share %"]
foreach unit [lsort [array names unit_flops]] {
  puts [format "%-32s %7d %7d %8.1f" $unit $unit_flops($unit) $unit_gated($unit) \
    [share $unit_gated($unit) $unit_flops($unit)]]
}

set gated_flops [array size gated]
puts ""
puts [format "%-40s %7d" "clock gates" [llength $gates]]
puts [format "%-40s %7d" "flops at the level" $flops]
puts [format "%-40s %7d" "flops behind a clock gate" $gated_flops]
puts [format "%-40s %7.1f" "share %" [share $gated_flops $flops]]
puts [format "%-40s %7d" "register file clock pins" $register_pins]
puts [format "%-40s %7d" "register file clock pins behind a gate" $register_pins_sum]
puts [format "%-40s %7d" "blocks" [llength $blocks]]
foreach entry [lsort $blocks] {
  puts "  block [plain $entry]"
}

if {$flops == 0} {
  lappend faults "no flop in the database"
}
if {$flops_sum != $gated_flops} {
  lappend faults "the gates' rows add up to $flops_sum flops, but $gated_flops flops are behind a gate"
}
if {$register_pins_sum > $register_pins} {
  lappend faults "$register_pins_sum register file clock pins behind gates, of $register_pins"
}
foreach fault $faults {
  puts "gated_flops: FAIL $fault"
}
if {[llength $faults] > 0} {
  exit 1
}
