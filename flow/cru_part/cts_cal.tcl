# cru_part clock tree, balanced again on the routed arrivals of the same tree (an experiment:
# make cts-cal-part, in a folder of its own; the committed flow does not use it).
#
# cts.tcl balances the clock groups on the placement estimate, 30 ps apart at about 585 ps at SS,
# and once routed they spread from 632 to 872 ps (part-clock-probe-1): the SRAM gates' short
# branches come early, the register groups' trees late. The partition's ECO brings the groups to
# their median on the routed database, which read well in its own session, but its route from the
# old guides rerouted the changed clock nets badly (part-eco-7). Here the same balance is made
# before any route: the tree of the committed flow's 4_cts.odb is read again, each group's
# routed mean from clock_means.tsv (measured on that tree once routed) stands in for its
# estimate, changes are followed on the estimate, and the groups are brought towards the median
# of the routed means, by taking out cts.tcl's balance cells above late groups and adding BUFx4
# cells at the roots of early ones. Nothing else changes, and the route stage starts from here.
# No timing repair follows: on the placement estimate the new balance reads as skew.

set part_dir $::env(PART_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(CTS_DB)
source [file dirname [info script]]/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(PART_SDC)
set_dont_use $::env(DONT_USE_CELLS)
source $platform/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set_propagated_clock [all_clocks]
source [file dirname [info script]]/clock_balance.tcl

# Routed means by group key
set routed [dict create]
set table [open $::env(CLOCK_MEANS)]
foreach line [split [read $table] "\n"] {
  if {$line eq "" || [string match #* $line] || [string match key\t* $line]} continue
  set fields [split $line "\t"]
  if {[llength $fields] != 4} { utl::error FLW 44 "cts_cal: unparsed line '$line'" }
  dict set routed [lindex $fields 0] [lindex $fields 3]
}
close $table

# Offsets: routed mean less the estimate, for the same tree
set offsets [dict create]
set estimated [dict create]
dict for {root pins} [clock_groups] {
  set key [group_key $root]
  if {![dict exists $routed $key]} { utl::error FLW 45 "cts_cal: group $key has no routed mean" }
  set mean [mean_arrival $pins]
  dict set estimated $key $mean
  dict set offsets $key [expr {[dict get $routed $key] - $mean}]
}
if {[dict size $offsets] != [dict size $routed]} {
  utl::error FLW 46 "cts_cal: [dict size $offsets] groups here, [dict size $routed] in the table"
}
dict for {key mean} $estimated {
  puts [format "cts_cal: group %s: estimate %.1f ps, routed %.1f ps, offset %+.1f ps" $key $mean \
    [dict get $routed $key] [dict get $offsets $key]]
}

proc corrected_spread {offsets} {
  set means {}
  dict for {root pins} [clock_groups] {
    lappend means [expr {[mean_arrival $pins] + [dict get $offsets [group_key $root]]}]
  }
  return [list [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] [median_of $means]]
}

puts [format "cts_cal: before: routed means %.1f to %.1f ps, median %.1f ps" {*}[corrected_spread $offsets]]
set new_cells {}
for {set pass 0} {$pass < 3} {incr pass} {
  lassign [balance_to_median $offsets cal] removed added
  if {$removed + $added == 0} break
  detailed_placement
  estimate_parasitics -placement
  puts [format "cts_cal: pass %d: %d removed, %d added; routed means now %.1f to %.1f ps, median %.1f ps" \
    $pass $removed $added {*}[corrected_spread $offsets]]
}
check_placement -verbose
puts "cts_cal: [llength $new_cells] cells added, [llength $removed_cells] balance cells removed"

global_connect
write_db $part_dir/4_cts.odb
