# cru_part clock ECO on the routed database, first half: the clock groups balanced again on the
# extracted parasitics, and the changed nets globally routed. An experiment (make clock-eco-part):
# no detailed route of its result has been written or run, and the final stage does not take it.
#
# cts.tcl balances each clock gate's group of registers against the latest group on the placement
# estimate. Once routed, the groups spread from 621 to 685 ps at SS (part-skew-probe), which gives
# the partition's hold misses and its SRAM read-data setup misses. Here every group that comes
# early gets delay cells at its own root, as in cts.tcl, but measured on the routed wires. Only a
# few dozen cells and nets change, so the detailed router keeps every other wire.

set part_dir $::env(PART_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $part_dir/5_route.odb
source [file dirname [info script]]/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(PART_SDC)
set_dont_use $::env(DONT_USE_CELLS)
source $platform/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6
set block [ord::get_db_block]

# Extracted parasitics, read back as SPEF for each corner (see eco.tcl). New nets have no wires
# and are timed on their pins' load, which is what a delay cell beside its load gives.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $part_dir/5_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $part_dir/5_route.spef
}
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# The root of a clock pin's group: the clock pin of the gate that it hangs from, or for the entry
# gate's own tree, the input of the first cell below the root drive
proc group_root {iterm} {
  set net [$iterm getNet]
  set below ""
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[$inst getName] eq "clock_root_drive" || [$inst getName] eq "u_entry_gate/u_icg"} {
      if {$below eq ""} { return "" }
      return [$below findITerm A]
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst findITerm CLK]
    }
    # The delay cells of this ECO are not roots, so a group keeps its root from pass to pass
    if {![string match clock_eco_delay_* [$inst getName]]} {
      set below $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# Sinks of each group, as STA pins
proc clock_groups {} {
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} continue
    set clock_pin [$inst findITerm [expr {[$master isBlock] ? "clk" : "CLK"}]]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set root [group_root $clock_pin]
    if {$root eq ""} continue
    set pin [get_pins -quiet "[string map {\\ {}} [$inst getName]]/[[$clock_pin getMTerm] getName]"]
    if {$pin eq ""} continue
    dict lappend groups $root $pin
  }
  return $groups
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc root_name {root} {
  return "[[$root getInst] getName]/[[$root getMTerm] getName]"
}

# Delay cells go in the database, as in cts.tcl, beside the root they feed
set delay_count 0
proc add_clock_delay {load master_name} {
  set block [ord::get_db_block]
  set net [$load getNet]
  set name clock_eco_delay_$::delay_count
  incr ::delay_count
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set delayed [odb::dbNet_create $block ${name}_net]
  $delayed setSigType CLOCK
  $load disconnect
  $load connect $delayed
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $delayed
  $inst setLocation {*}[[$load getInst] getLocation]
  $inst setPlacementStatus PLACED
  lappend ::new_cells $inst
}

# Fill comes out so that the delay cells find room, and goes back after the detailed route.
# Every cell placed so far stays where it is; only the delay cells are legalised.
remove_fillers
set new_cells {}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend locked $inst
  }
}

global_route -start_incremental

set delay_cell BUFx4_ASAP7_75t_L
# Arrivals are in the session's units (ps)
set stage_delay 20.0
set target ""
for {set pass 0} {$pass < 4} {incr pass} {
  set groups [clock_groups]
  set means [dict create]
  dict for {root pins} $groups {
    dict set means $root [mean_arrival $pins]
  }
  if {$target eq ""} {
    set target [tcl::mathfunc::max {*}[dict values $means]]
    dict for {root mean} $means {
      puts [format "clock eco: group %s, %d sinks, mean %.1f ps" [root_name $root] \
        [llength [dict get $groups $root]] $mean]
    }
  }
  set spread [expr {[tcl::mathfunc::max {*}[dict values $means]] - [tcl::mathfunc::min {*}[dict values $means]]}]
  set inserted 0
  set before [dict create]
  dict for {root mean} $means {
    set stages [expr {int(round(($target - $mean) / $stage_delay))}]
    if {$target - $mean < 12.0 || $stages < 1} continue
    dict set before $root [list $mean $stages]
    for {set stage 0} {$stage < $stages} {incr stage} {
      add_clock_delay $root $delay_cell
    }
    incr inserted $stages
  }
  puts [format "clock eco pass %d: %d groups, target %.1f ps, spread of means %.1f ps, %d delay cells added" \
    $pass [dict size $means] $target $spread $inserted]
  if {$inserted == 0} break
  # The stage delay, measured on this pass's cells for the next
  set gained 0.0
  set count 0
  dict for {root entry} $before {
    lassign $entry mean stages
    set pins [dict get [clock_groups] $root]
    set gained [expr {$gained + [mean_arrival $pins] - $mean}]
    incr count $stages
  }
  if {$count > 0 && $gained > 0} {
    set stage_delay [expr {$gained / $count}]
  }
}
puts "clock eco: $delay_count delay cells, stage delay about [format %.1f $stage_delay] ps"

foreach inst $locked { $inst setPlacementStatus LOCKED }
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Wires of every net whose pins changed: each root's net, which lost the root and gained the
# first delay cell, and the delay cells' own nets
set rerouted 0
foreach inst $new_cells {
  foreach pin {A Y} {
    set net [[$inst findITerm $pin] getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
puts "clock eco: wires of $rerouted nets taken off"
global_route -end_incremental

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -violators
write_db $part_dir/5_4_clock_eco_grt.odb
