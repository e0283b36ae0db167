# cru_part placement

set part_dir $::env(PART_DIR)
read_db $part_dir/2_3_scan.odb
source [file dirname [info script]]/libraries.tcl
read_sdc $::env(PART_SDC)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Partition routing stays on M2 to M6
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# Global placement, without synthesis' buffers. Routability-driven: with the timing-driven
# placement alone the logic crowded the band's middle under the gap between the two inner table
# columns, where part-route-3b's global route left 199 of its 253 units of overflow in a 40 um
# square (x 120 to 160 um, y 40 to 80 um).
remove_buffers
global_placement -timing_driven -routability_driven -density 0.60

# Scan chains. The flops are split by x into four stripes of equal count, one chain each. A chain
# climbs the west half of its stripe in rows 2.7 um high and comes down the east half, so that it
# starts and ends near the pins on the spine edge.
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $x $y $inst]
}
set flops [lsort -integer -index 0 $flops]
set chains 4
set per_chain [expr {([llength $flops] + $chains - 1) / $chains}]
set row_height [expr {round(2.7 * $dbu)}]
set chain_file [open $part_dir/scan_chains.txt w]
puts $chain_file "# Flops from scan_in to scan_out. SDFH has only QN, so every flop inverts the chain."

for {set chain 0} {$chain < $chains} {incr chain} {
  set stripe [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set half [expr {[llength $stripe] / 2}]
  set order {}
  foreach {part direction} [list [lrange $stripe 0 [expr {$half - 1}]] increasing \
                                 [lrange $stripe $half end] decreasing] {
    set rows [dict create]
    foreach flop $part {
      dict lappend rows [expr {[lindex $flop 1] / $row_height}] $flop
    }
    set count 0
    foreach row [lsort -integer -$direction [dict keys $rows]] {
      set sense [expr {$count % 2 ? "decreasing" : "increasing"}]
      foreach flop [lsort -integer -index 0 -$sense [dict get $rows $row]] {
        lappend order [lindex $flop 2]
      }
      incr count
    }
  }

  # A synchronizer's first stage (the meta register of cdc_sync) must not end a chain.
  set last [lindex $order end]
  if {[regexp {(^|[/.])meta(\\?\[|\$|$)} [$last getName]]} {
    set order [lreplace $order end-1 end $last [lindex $order end-1]]
  }

  # scan_in -> SI, QN -> next SI, last QN -> scan_out. The RTL ties scan_out low, so its tie
  # cell goes once it drives nothing else.
  set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set previous $scan_in
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  set tie_pins [$tied getITerms]
  if {[llength $tie_pins] == 1 && [llength [$tied getBTerms]] == 0} {
    odb::dbInst_destroy [[lindex $tie_pins 0] getInst]
    odb::dbNet_destroy $tied
  }

  puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] flops [llength $order]"
  foreach flop $order { puts $chain_file "  [$flop getName]" }
  puts "scan: chain $chain of [llength $order] flops"
}
close $chain_file

# Port buffers, placed at their pins
buffer_ports -inputs -outputs

# Repair of slew and capacitance, then setup at the slow corner, then what the timing moves
# left. A 10% margin on slew and capacitance covers what legalization adds afterwards.
# Slew and capacitance are repaired on a wire estimate of routed signal nets: on the routed
# partition (part-signoff-3) the 1,200 slew misses sat on 457 nets, most of 80 to 240 um and 4 to
# 9 loads behind BUFx2, BUFx3 or INVx4, which the platform's estimate had passed; routed, on M2
# and M3, such a net carries about twice that estimate's capacitance (u_table_bank/net13396:
# 83.5 fF over 236 um, 0.35 fF/um against 0.17). The repair therefore takes twice the platform's
# capacitance a micron and M2's resistance. Buffering every wire over 80 um instead
# (part-place-4, 4,430 buffers on 3,967 nets) left 253 units of overflow at global route
# (part-route-3b). Timing repair keeps the platform's estimate.
proc routed_signal_estimate {} {
  set_wire_rc -signal -resistance 4.62311E-02 -capacitance 3.46646E-01
}
proc platform_estimate {} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
}
routed_signal_estimate
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
platform_estimate
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
routed_signal_estimate
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
platform_estimate

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Reports
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

set flavours [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $master_name -> vt]} continue
  dict incr flavours $vt
  incr cells
}
dict for {vt count} $flavours {
  puts [format "cells %s: %d (%.1f%%)" $vt $count [expr {100.0 * $count / $cells}]]
}

# Supplies of the cells added in this stage
global_connect

write_db $part_dir/3_place.odb
