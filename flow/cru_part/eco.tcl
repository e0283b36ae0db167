# cru_part ECO on the routed database, second step: slew, setup and hold repaired on the parasitics
# that eco_extract.tcl extracted, and the changed nets globally routed. eco_route.tcl routes them in
# a session of its own.

set part_dir $::env(PART_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $part_dir/5_route.odb
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/eco_wires.tcl
set ::clock_tree_built 1
read_sdc $::env(PART_SDC)
set_dont_use $::env(DONT_USE_CELLS)
source $platform/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6
set block [ord::get_db_block]

# Routed timing before the changes, on the parasitics that eco_extract.tcl wrote in a session of
# its own (extraction in this session would damage the wires that the ECO keeps). Taken straight
# from the extractor, the same parasitics gave +36.6 ps of setup slack and -159.1 ps of hold,
# against -91.7 and -47.5 ps from the SPEF, which sign-off matches.
foreach corner {slow fast} {
  read_spef -corner $corner $part_dir/5_route.spef
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# A master's footprint: its name without the threshold-voltage flavour. The flavours of one cell
# share their layout outside the implant, so a swap between them keeps the cell's wires (a swap
# needs no new routing, only a new GDS).
proc footprint {master_name} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master_name {} name
  return $name
}

# Pins, places and footprints of every signal net, to find the nets whose wires must go (a resized
# cell's pins have other shapes)
proc net_shape {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[$inst getOrient]/[footprint [[$inst getMaster] getName]]"
  }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}

set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before [$net getName] [net_shape $net]
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [footprint [[$inst getMaster] getName]]
}

remove_fillers

# Guides of every net as routed, to be put back on the nets that the repairs leave alone, since
# the detailed router reroutes a net whose wires and guides disagree
proc save_guides {block} {
  set guides [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set boxes {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend boxes [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] \
        [$box yMax] [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    dict set guides [$net getName] $boxes
  }
  return $guides
}
proc restore_guides {net boxes} {
  $net clearGuides
  foreach entry $boxes {
    lassign $entry layer via_layer x_min y_min x_max y_max congested to_term jumper
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x_min $y_min $x_max $y_max] \
      $congested]
    $guide setIsConnectedToTerm $to_term
    $guide setIsJumper $jumper
  }
}
set routed_guides [save_guides $block]

# The resizer estimates each net that it changes from the global routes, and the routes it loads
# from the database's guides reach only some pins of many nets (RSZ-0074). Without any global
# route in the session it crashes in the router's change callback instead. A fresh global route
# gives it a tree for every net, and the extracted parasitics stay on the nets that it leaves alone.
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M2 0.5
global_route -allow_congestion -congestion_iterations 5
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Slew and capacitance, setup, then hold. Hold keeps 15 ps in hand, since flat timing across the
# hierarchy reads a block's hold a few ps worse than the block alone; setup keeps 10 ps for the
# same reason.
global_route -start_incremental

# The clock tree's far registers and group balance (eco_clock.tcl), then the port budgets chosen
# again: the SDC takes the register nearest the mean clock arrival as each budget's reference
# when it is read, and the clock changes move that mean.
set new_cells {}
source [file dirname [info script]]/eco_clock.tcl
read_sdc $::env(PART_SDC)
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 15

# Only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
  if {[dict get $masters $name] ne [footprint [[$inst getMaster] getName]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Wires of every net whose pins changed or moved
set rerouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_shape $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  lappend rerouted $name
}
puts "eco: [llength $rerouted] nets to reroute"

# and of the nets whose M1 or M2 wires cross a new or resized cell (eco_wires.tcl)
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [footprint [[$inst getMaster] getName]]} continue
  lappend changed_cells $inst
}
set crossing 0
foreach net [nets_over_cells $block $changed_cells] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  odb::dbWire_destroy $wire
  lappend rerouted [$net getName]
  incr crossing
}
puts "eco: wires of $crossing more nets over [llength $changed_cells] new or resized cells taken off"

# -allow_congestion as at the top: without it the incremental route of part-eco-3 had not ended
# 2.5 hours after the wires went
global_route -end_incremental -allow_congestion

# Every other net gets its guides as routed back
set rerouted [lsort $rerouted]
set restored 0
dict for {name boxes} $routed_guides {
  if {[lsearch -sorted $rerouted $name] >= 0} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  restore_guides $net $boxes
  incr restored
}
puts "eco: guides of $restored nets restored"

write_db $part_dir/5_3_eco_grt.odb
