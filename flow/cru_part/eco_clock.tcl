# cru_part clock ECO, sourced by eco.tcl on the routed database with its extracted parasitics read,
# ahead of the data repairs. Two changes to the tree, both at places where a cell costs only the
# wires of the nets beside it:
#
# - Far registers. A clock leaf's registers that lie more than 60 um from the leaf's buffer, binned
#   by 30 um squares, get a BUFx8 of their own among them, fed from the leaf. The tree builder hangs
#   a register on a branch by position even where placement put it far from the rest of its group:
#   u_fold/w_lo[95] sat 119 um from its buffer and took a 420 ps clock edge at TT (part-signoff-4).
# - Clock groups towards their median. The groups (a clock gate's registers and macros, or the
#   free tree's registers) came out of the routed partition at 632 to 872 ps at SS, against 24 ps
#   apart on the placement estimate that cts.tcl balanced them on. Balancing every group to the
#   latest one cost setup (part-clock-eco-1); here a group later than the median of the group means
#   loses delay cells that cts.tcl put above its root, and one earlier gains BUFx4 cells at its
#   root. On part-route-5's parasitics this took the setup misses from 1,618 endpoints (TNS
#   -22.9 ns) to 478 (-9.1 ns) and the hold misses from 883 endpoints to 705 before any repair
#   (part-clock-probe-2).
#
# Needs clock_balance.tcl (group_root, clock_groups, mean_arrival, add_clock_delay, the balance
# cells' procs and balance_to_median) and leaves the new cells in ::new_cells.

source [file dirname [info script]]/clock_balance.tcl

proc far_leaf_groups {block} {
  set reach [ord::microns_to_dbu 60]
  set bin [ord::microns_to_dbu 30]
  set groups {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set bins [dict create]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master_name [[[$iterm getInst] getMaster] getName]
      if {![regexp {^(SDFH|DFF)} $master_name] || [[$iterm getMTerm] getName] ne "CLK"} continue
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} continue
      dict lappend bins "[expr {$x / $bin}],[expr {$y / $bin}]" $iterm
    }
    dict for {key sinks} $bins {
      lappend groups [list $net $sinks]
    }
  }
  return $groups
}

proc buffer_far_leaves {block} {
  set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  set count 0
  foreach group [far_leaf_groups $block] {
    lassign $group net sinks
    set x 0
    set y 0
    foreach sink $sinks {
      lassign [[$sink getInst] getLocation] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    set buffer [odb::dbInst_create $block $master clk_far_$count]
    $buffer setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
    $buffer setPlacementStatus PLACED
    set leaf [odb::dbNet_create $block clk_far_$count]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    foreach sink $sinks {
      $sink disconnect
      $sink connect $leaf
    }
    lappend ::new_cells $buffer
    incr count
  }
  puts "eco_clock: $count groups of far clock-leaf registers buffered"
  return $count
}

proc report_group_spread {label} {
  set means {}
  dict for {root pins} [clock_groups] {
    lappend means [mean_arrival $pins]
  }
  puts [format "eco_clock: %s: %d groups, means %.1f to %.1f ps, median %.1f ps" $label [llength $means] \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] [median_of $means]]
}

report_group_spread "before"
buffer_far_leaves [ord::get_db_block]
balance_to_median
report_group_spread "after"
