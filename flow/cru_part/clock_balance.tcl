# cru_part clock groups: measure each clock gate's group of registers and macros on the session's
# parasitics, and delay every group that comes early at its own root. Sourced by clock_eco.tcl, on
# the routed database's extracted parasitics. route.tcl sourced it on the global route's
# parasitics until part-route-4, where those parasitics overstated the groups' spread.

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
    # The delay cells of the balance are not roots, so a group keeps its root from pass to pass
    if {![string match clock_*_delay_* [$inst getName]]} {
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

# Delay cells go in the database, as in cts.tcl, beside the root they feed, named by the stage
# that adds them (clock_<tag>_delay_<n>)
set delay_count 0
set new_cells {}
proc add_clock_delay {load master_name tag} {
  set block [ord::get_db_block]
  set net [$load getNet]
  set name clock_${tag}_delay_$::delay_count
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


# Every group more than 12 ps earlier than the latest group's mean gets BUFx4 delay cells at its
# root, as many as its distance over the stage delay (measured on each pass's cells for the next),
# in up to four passes. Returns the number of cells added.
proc balance_clock_groups {tag} {
  set added 0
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
        puts [format "clock balance: group %s, %d sinks, mean %.1f ps" [root_name $root] \
          [llength [dict get $groups $root]] $mean]
      }
    }
    set spread [expr {[tcl::mathfunc::max {*}[dict values $means]] - [tcl::mathfunc::min {*}[dict values $means]]}]
    set inserted 0
    set before [dict create]
    dict for {root mean} $means {
      set stages [expr {min(8, int(round(($target - $mean) / $stage_delay)))}]
      if {$target - $mean < 12.0 || $stages < 1} continue
      dict set before $root [list $mean $stages]
      for {set stage 0} {$stage < $stages} {incr stage} {
        add_clock_delay $root $delay_cell $tag
      }
      incr inserted $stages
      incr added $stages
    }
    puts [format "clock balance pass %d: %d groups, target %.1f ps, spread of means %.1f ps, %d delay cells added" \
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
    # The measure is kept to 15 to 40 ps a cell, and a group takes at most 8 cells a pass: at
    # global route the new cells' nets have no routes yet, and on part-route-3b a pass measured
    # so little gain that the next one added 129,219 cells
    if {$count > 0 && $gained > 0} {
      set stage_delay [expr {min(40.0, max(15.0, $gained / $count))}]
    }
  }
  puts "clock balance: $added delay cells, stage delay about [format %.1f $stage_delay] ps"
  return $added
}

# cts.tcl's balance cells (clock_delay_N) of a group: above a clock gate's CLK pin, each driving
# only the next, or, for the free group, whose root is the A pin of the top cell of the chain
# below the root drive, that cell and the ones below it in series
proc is_balance_cell {inst} {
  return [regexp {^clock_delay_[0-9]+$} [$inst getName]]
}
proc single_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || ![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} { return "" }
  return [lindex $loads 0]
}
proc group_delay_cells {root} {
  set cells {}
  set inst [$root getInst]
  if {[is_balance_cell $inst]} {
    # Free group: the chain downwards from the root cell
    while {[is_balance_cell $inst]} {
      lappend cells $inst
      set load [single_load [[$inst findITerm Y] getNet]]
      if {$load eq ""} break
      set inst [$load getInst]
    }
    return $cells
  }
  set net [$root getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_balance_cell [$driver getInst]]} break
    if {[single_load $net] eq ""} break
    lappend cells [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $cells
}

# A balance cell out: its loads go to its input net, and the cell and its output net are deleted
set removed_cells {}
proc remove_delay_cell {inst} {
  set block [ord::get_db_block]
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} { lappend loads $iterm }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
  lappend ::removed_cells [$inst getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

proc median_of {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count % 2} { return [lindex $sorted [expr {$count / 2}]] }
  return [expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

# The name under which a group's offset is kept: the root's pin, or 'free' for the entry gate's
# own tree, whose root is the top cell of cts.tcl's balance chain and changes as cells go
proc group_key {root} {
  if {[string match ICG* [[[$root getInst] getMaster] getName]]} { return [root_name $root] }
  return free
}

# One pass: arrivals in the session's units (ps) at the slow corner. A group's offset (a dict
# from group_key to ps, empty by default) is added to its measured mean before it is compared.
# New cells are named by tag (clock_<tag>_delay_<n>).
proc balance_to_median {{offsets {}} {tag eco}} {
  set groups [clock_groups]
  set means [dict create]
  dict for {root pins} $groups {
    set offset 0.0
    if {[dict size $offsets] > 0} {
      set key [group_key $root]
      if {![dict exists $offsets $key]} { utl::error FLW 40 "no clock offset for group $key" }
      set offset [dict get $offsets $key]
    }
    dict set means $root [expr {[mean_arrival $pins] + $offset}]
  }
  set median [median_of [dict values $means]]
  set removed 0
  set added 0
  dict for {root mean} $means {
    set name [root_name $root]
    set cells [group_delay_cells $root]
    if {$mean - $median > 12.0} {
      set count [expr {min([llength $cells], int(round(($mean - $median) / 25.0)))}]
      for {set index 0} {$index < $count} {incr index} {
        remove_delay_cell [lindex $cells $index]
      }
      incr removed $count
      puts [format "clock balance: group %s, %d sinks, mean %.1f ps: %d of %d balance cells removed" \
        $name [llength [dict get $groups $root]] $mean $count [llength $cells]]
    } elseif {$median - $mean > 12.0} {
      set count [expr {min(8, int(round(($median - $mean) / 22.0)))}]
      for {set index 0} {$index < $count} {incr index} {
        add_clock_delay $root BUFx4_ASAP7_75t_L $tag
      }
      incr added $count
      puts [format "clock balance: group %s, %d sinks, mean %.1f ps: %d BUFx4 added" \
        $name [llength [dict get $groups $root]] $mean $count]
    }
  }
  set spread [expr {[tcl::mathfunc::max {*}[dict values $means]] - [tcl::mathfunc::min {*}[dict values $means]]}]
  puts [format "clock balance: %d groups, median of means %.1f ps, spread %.1f ps; %d balance cells removed, %d added" \
    [dict size $means] $median $spread $removed $added]
  return [list $removed $added]
}
