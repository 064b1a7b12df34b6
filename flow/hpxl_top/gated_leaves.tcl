# leaves of the clock gates' trees
# The tree builder clusters a tree's registers under leaf buffers only from
# 200 sinks up. Each APB clock gate drives 131 to 163 registers, so its tree is
# a plain H-tree over their spread, whose leaf buffers stand at the H-tree's
# branch points. The APB registers carry no timing pressure and spread over
# about 56 by 173 um, into the channels beside the partitions, where a branch
# point falls on a partition and its buffer is legalized into the spine. With
# T19's flow the leaf clknet_4_15__leaf_u_apb/transfer_clk stood 70 um from
# its seven registers, and four leaves read 46 to 60 ps of clock slew at TT on
# estimates (55.0 ps routed in T19's sign-off). Here the registers of each gate are
# grouped again by position, as many groups as the tree has leaves, each leaf
# buffer takes a group and moves to its centre, every other buffer of the tree
# moves to the centre of its loads, deepest first, and the legalization after
# repair puts them on the rows.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# nets of a gate's tree below a net, with their depth
proc gated_tree_nets {net depth} {
  set nets [list [list $net $depth]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[lsearch -exact $::env(CTS_BUF_LIST) [$master getName]] >= 0} {
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend nets {*}[gated_tree_nets [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $nets
}

proc gated_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc gated_registers {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      lappend registers $iterm
    }
  }
  return $registers
}

foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set root [[$gate findITerm GCLK] getNet]
  if {$root eq "NULL"} continue
  set tree [gated_tree_nets $root 0]
  set leaves {}
  foreach item $tree {
    set net [lindex $item 0]
    if {[llength [gated_registers $net]] > 0 && [gated_driver $net] ne $gate} {
      lappend leaves [list $net [gated_driver $net]]
    }
  }
  if {[llength $leaves] < 2} continue

  # registers and their places, and each leaf's start at its registers' centre
  set sinks {}
  set centres {}
  set spread_before 0.0
  set offset_before 0.0
  foreach leaf $leaves {
    lassign $leaf net driver
    set xs {}
    set ys {}
    foreach iterm [gated_registers $net] {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
      lappend xs $x
      lappend ys $y
    }
    set cx [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    lappend centres [list $cx $cy]
    lassign [[$driver findITerm Y] getAvgXY] found dx dy
    set offset_before [expr {max($offset_before, abs($dx - $cx) + abs($dy - $cy))}]
    set spread_before [expr {max($spread_before, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  }

  # k-means on the register places, as many groups as leaves
  set count [llength $leaves]
  for {set pass 0} {$pass < 30} {incr pass} {
    set groups [lrepeat $count {}]
    foreach sink $sinks {
      lassign $sink iterm x y
      set best 0
      set best_distance Inf
      for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $centres $i] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
      }
      lset groups $best [concat [lindex $groups $best] [list $sink]]
    }
    set moved 0
    for {set i 0} {$i < $count} {incr i} {
      set group [lindex $groups $i]
      if {[llength $group] == 0} continue
      set cx [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group])}]
      set cy [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group])}]
      if {abs($cx - [lindex $centres $i 0]) + abs($cy - [lindex $centres $i 1]) > 1} {
        set moved 1
      }
      lset centres $i [list $cx $cy]
    }
    if {!$moved} break
  }

  # each leaf buffer drives its group from the group's centre
  set spread_after 0.0
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $leaves $i] net driver
    set group [lindex $groups $i]
    if {[llength $group] == 0} continue
    foreach sink $group {
      set iterm [lindex $sink 0]
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    set xs [lmap sink $group {lindex $sink 1}]
    set ys [lmap sink $group {lindex $sink 2}]
    set spread_after [expr {max($spread_after, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    lassign [lindex $centres $i] cx cy
    set master [$driver getMaster]
    $driver setLocation [expr {round($cx - [$master getWidth] / 2)}] [expr {round($cy - [$master getHeight] / 2)}]
    $driver setPlacementStatus PLACED
  }
  # Every other buffer of the tree, the deepest first, moves to the centre of
  # its loads, and the tree builder's dummy loads stand beside their driver.
  foreach item [lsort -integer -decreasing -index 1 $tree] {
    lassign $item net depth
    set driver [gated_driver $net]
    if {$driver eq "NULL" || $driver eq $gate} continue
    set xs {}
    set ys {}
    set dummies {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set output [$load findITerm Y]
      if {[[$load getMaster] isSequential] || ($output ne "NULL" && [$output getNet] ne "NULL")} {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      } else {
        lappend dummies $load
      }
    }
    if {[llength $xs] > 0 && [llength [gated_registers $net]] == 0} {
      set master [$driver getMaster]
      $driver setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]) - [$master getWidth] / 2)}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]) - [$master getHeight] / 2)}]
      $driver setPlacementStatus PLACED
    }
    foreach dummy $dummies {
      $dummy setLocation {*}[$driver getLocation]
      $dummy setPlacementStatus PLACED
    }
  }
  puts [format "htree: %s, %d registers on %d leaves, widest %.1f um before and %.1f um after (half-perimeter), leaf buffer up to %.1f um from its registers' centre before" \
    [$root getName] [llength $sinks] $count [expr {$spread_before / $dbu}] [expr {$spread_after / $dbu}] [expr {$offset_before / $dbu}]]
}
