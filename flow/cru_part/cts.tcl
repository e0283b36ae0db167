# cru_part clock tree

set part_dir $::env(PART_DIR)
read_db $part_dir/3_place.odb
source [file dirname [info script]]/libraries.tcl
read_sdc $::env(PART_SDC)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-M6 -clock M4-M6

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5 and M6, so it is
# estimated with M5, whose 19 ohm/um gives a realistic insertion delay to balance against.
set_wire_rc -clock -layer M5

proc gate_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc move_to {inst x y} {
  set block [ord::get_db_block]
  set site_width [expr {round(0.054 * [$block getDbUnitsPerMicron])}]
  set row_height [expr {round(0.270 * [$block getDbUnitsPerMicron])}]
  set x [expr {($x / $site_width) * $site_width}]
  set y [expr {($y / $row_height) * $row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc resize_gate {inst master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { utl::error FLW 12 "no master $master_name" }
  $inst swapMaster $master
}

# Entry gate on the clock pin. The partition's whole tree hangs below it, so that a stopped
# partition costs no clock power past its first cell. The port's driver is weak (BUFx2), so the
# gate must sit on the pin, and it is fixed there because the tree builder moves clock gates
# towards their sinks.
set entry [gate_of u_entry_gate/u_icg]
if {[llength $entry] != 1} { utl::error FLW 10 "expected one entry gate, found [llength $entry]" }
set entry [lindex $entry 0]
set clock_pin [lindex [[$block findBTerm core_clk] getBPins] 0]
set pin_box [$clock_pin getBBox]
set core [$block getCoreArea]
move_to $entry [expr {[$pin_box xMin] - [[$entry getMaster] getWidth] / 2}] \
  [expr {[$core yMin] + 2 * round(0.270 * $dbu)}]
resize_gate $entry ICGx2_ASAP7_75t_L

# Table gates at their macro's clock pin, just outside its 2 um keep-out, so that the gated
# net is a few microns long and the tree meets every macro at a gate of its own. The macro's
# clock pin takes 25 fF, which the RTL's ICGx1 drives with a 390 ps edge, so the gate is sized up.
set table_gates 0
set fixed_gates [list $entry]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  set clock_net [[$inst findITerm clk] getNet]
  set gate [[$clock_net getFirstOutput] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    utl::error FLW 11 "[$inst getName] clock is not driven by a clock gate"
  }
  set macro_box [$inst getBBox]
  set pin_box [[$inst findITerm clk] getBBox]
  set gate_width [[$gate getMaster] getWidth]
  if {[$inst getOrient] eq "MY"} {
    set x [expr {[$macro_box xMax] + 2 * $dbu + round(0.108 * $dbu)}]
  } else {
    set x [expr {[$macro_box xMin] - 2 * $dbu - $gate_width - round(0.108 * $dbu)}]
  }
  move_to $gate $x [$pin_box yMin]
  resize_gate $gate ICGx4_ASAP7_75t_L
  lappend fixed_gates $gate
  incr table_gates
}
puts "clock: $table_gates table gates moved to their macros"

# Root drive. The tree's first buffer lands near the middle of the partition, and the entry gate
# alone drove that 200 um wire with a 280 ps edge. A BUFx16f beside the gate takes the wire.
set root_net [[$entry findITerm GCLK] getNet]
set root_drive [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clock_root_drive]
set gate_net [odb::dbNet_create $block clock_root_gate]
$gate_net setSigType CLOCK
[$entry findITerm GCLK] disconnect
[$entry findITerm GCLK] connect $gate_net
[$root_drive findITerm A] connect $gate_net
[$root_drive findITerm Y] connect $root_net
lassign [$entry getLocation] entry_x entry_y
move_to $root_drive [expr {$entry_x + [[$entry getMaster] getWidth]}] $entry_y
lappend fixed_gates $root_drive

detailed_placement
check_placement
foreach gate $fixed_gates {
  $gate setPlacementStatus FIRM
}

# Tree
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# Gated branches. The tree builder balances the registers behind each clock gate among
# themselves, but leaves the groups up to 80 ps apart (the free registers earliest), and the table
# macros, behind their own gates at the macros, latest. Every group that is early is delayed at its
# own root (the gate's clock pin, or the free tree's first buffer) until its mean arrival is within
# 12 ps of the latest group's.
proc clock_group {iterm entry_name} {
  if {$iterm eq "NULL"} { return {} }
  set net [$iterm getNet]
  set below ""
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[$inst getName] eq "clock_root_drive"} { return [list free $below] }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      if {[$inst getName] eq $entry_name} { return [list free $below] }
      return [list gated [$inst getName]]
    }
    set below [$inst getName]
    set input [$inst findITerm A]
    if {$input eq "NULL"} { return {} }
    set net [$input getNet]
  }
  return {}
}

proc group_arrivals {entry_name} {
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set clock_pin [$inst findITerm [expr {[[$inst getMaster] isBlock] ? "clk" : "CLK"}]]
    if {$clock_pin eq "NULL"} continue
    set group [clock_group $clock_pin $entry_name]
    if {$group ne ""} {
      dict set groups [string map {\\[ [ \\] ]} [$inst getName]] $group
    }
  }
  set arrivals [dict create]
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      set name [get_full_name [$pin instance]]
      if {[dict exists $corners slow] && [dict exists $groups $name]} {
        dict lappend arrivals [dict get $groups $name] [dict get $corners slow]
      }
    }
  }
  return $arrivals
}

# insert_buffer crashes on these clock nets, so the delay cells are made in the database.
proc add_clock_delay {load master_name index} {
  set block [ord::get_db_block]
  set net [$load getNet]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] clock_delay_$index]
  set delayed [odb::dbNet_create $block clock_delay_net_$index]
  $delayed setSigType CLOCK
  $load disconnect
  $load connect $delayed
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $delayed
  $inst setLocation {*}[[$load getInst] getLocation]
  $inst setPlacementStatus PLACED
}

set delay_cell BUFx4_ASAP7_75t_L
set delay_count 0
set target ""
for {set pass 0} {$pass < 4} {incr pass} {
  set arrivals [group_arrivals [$entry getName]]
  set means [dict create]
  dict for {group times} $arrivals {
    dict set means $group [expr {[::tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  if {$target eq ""} { set target [tcl::mathfunc::max {*}[dict values $means]] }
  set inserted 0
  dict for {group mean} $means {
    if {$target - $mean < 12e-12} continue
    lassign $group kind name
    set root [[ord::get_db_block] findInst $name]
    set load [$root findITerm [expr {$kind eq "gated" ? "CLK" : "A"}]]
    add_clock_delay $load $delay_cell $delay_count
    incr delay_count
    incr inserted
  }
  set spread [expr {[tcl::mathfunc::max {*}[dict values $means]] - [tcl::mathfunc::min {*}[dict values $means]]}]
  puts [format "clock balance pass %d: %d groups, target %.1f ps, spread of means %.1f ps, %d delays added" \
    $pass [dict size $means] [expr {$target * 1e12}] [expr {$spread * 1e12}] $inserted]
  if {$inserted == 0} break
  detailed_placement
  estimate_parasitics -placement
}
puts "clock balance: $delay_count delay buffers"

# Scan chains by clock group. The chains were stitched by location before the tree, so neighbours
# in a chain often sit behind different clock gates, and with the groups' arrivals 20 to 40 ps
# apart 3,500 hold buffers went on scan inputs alone. Each chain keeps its flops but takes them
# group by group, each group in rows as at placement, so that a shift crosses from one gate's tree
# to another's only at the group boundaries.
# The net that feeds a chain's first flop, behind the port's input buffer
proc chain_head {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

# The pin that the chain's last flop drives: the output buffer's input, or the port itself
proc chain_tail {chain} {
  set bterm [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] findITerm A]
  }
  return $bterm
}

# The flops of a chain in order. Repair may have put buffers on the longer hops, and a flop whose
# QN also feeds logic may reach its successor's SI behind one of several buffers (part-place-5b:
# chain 3 of 1,324 flops ended after 673 when the walk took the buffer towards u_bist's logic), so
# each hop searches every buffer below the net for the one SI pin.
proc next_in_chain {start} {
  set nets [list $start]
  set seen [dict create]
  set found {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} { lappend found $inst }
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] > 1} {
    utl::error FLW 14 "[llength $found] scan inputs behind net [$start getName]"
  }
  return [lindex $found 0]
}

proc chain_flops {chain} {
  set flops {}
  set net [chain_head $chain]
  while {[set next [next_in_chain $net]] ne ""} {
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  return $flops
}

set row_height [expr {round(2.7 * $dbu)}]
set chain_file [open $part_dir/scan_chains.txt w]
puts $chain_file "# Flops from scan_in to scan_out. SDFH has only QN, so every flop inverts the chain."
for {set chain 0} {$chain < 4} {incr chain} {
  set flops [chain_flops $chain]
  if {[llength $flops] < 1000} {
    utl::error FLW 13 "scan chain $chain traced to [llength $flops] flops only"
  }
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [clock_group [$flop findITerm CLK] [$entry getName]] $flop
  }

  # Groups from west to east by their mean x, each in rows of 2.7 um, alternate rows reversed
  set keyed {}
  dict for {group members} $groups {
    set sum 0
    foreach flop $members { incr sum [lindex [$flop getLocation] 0] }
    lappend keyed [list [expr {$sum / [llength $members]}] $members]
  }
  set order {}
  foreach entry_pair [lsort -integer -index 0 $keyed] {
    set rows [dict create]
    foreach flop [lindex $entry_pair 1] {
      dict lappend rows [expr {[lindex [$flop getLocation] 1] / $row_height}] $flop
    }
    set count 0
    foreach row [lsort -integer [dict keys $rows]] {
      set sense [expr {$count % 2 ? "decreasing" : "increasing"}]
      set placed [lmap flop [dict get $rows $row] {list [lindex [$flop getLocation] 0] $flop}]
      foreach pair [lsort -integer -index 0 -$sense $placed] { lappend order [lindex $pair 1] }
      incr count
    }
  }

  set tail [chain_tail $chain]
  set previous [chain_head $chain]
  foreach flop $order {
    [$flop findITerm SI] disconnect
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  $tail disconnect
  $tail connect $previous
  puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] flops [llength $order]"
  foreach flop $order { puts $chain_file "  [$flop getName]" }
  puts "scan: chain $chain of [llength $order] flops in [dict size $groups] clock groups"
}
close $chain_file
detailed_placement
estimate_parasitics -placement

# The restitched chains hop between clock groups, and their tails reach the scan_out buffers
# from wherever a group ends: on part-cts-6 that left 18 pins over the slew limit, on SI pins and
# output buffers. Slew and capacitance are repaired again on the routed-signal estimate of
# place.tcl (twice the platform's capacitance a micron, M2's resistance), then the estimates go
# back to the platform's, with the clock on M5.
set_wire_rc -signal -resistance 4.62311E-02 -capacitance 3.46646E-01
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
detailed_placement
estimate_parasitics -placement

# The port budgets count from the mean arrival at the registers, which the SDC measures once
# the tree is there.
set ::clock_tree_built 1
read_sdc $::env(PART_SDC)
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1

# Setup first, then hold. Hold is not repaired again after global routing, where every hold buffer
# reroutes its neighbourhood and 2,500 endpoints took over half an hour, so the margin here covers
# the routed clock wires and the flat timing at the top, which reads holds inside a block a few ps
# worse than the block alone. The table macros need about 50 ps of hold at their pins.
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 20
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Reports
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -digits 1
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

global_connect
write_db $part_dir/4_cts.odb
