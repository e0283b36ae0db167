# cru_part routing

set part_dir $::env(PART_DIR)
read_db $part_dir/4_cts.odb
source [file dirname [info script]]/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(PART_SDC)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5

# Partition signals stay on M2 to M6, below the top's M7
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M2 0.5

# Global route, then repair on its parasitics. With the tree's 7,600 hold buffers the router had
# not removed its overflow after 40 of 100 extra passes (45 minutes), so it stops after 30 and
# leaves what is left to the detailed router, whose markers the sign-off routing check counts.
# The tree builder gives its upper nets a non-default rule (51 nets on part-cts-5). With overflow
# left after its extra passes, the global router takes the rule off one net and runs all its passes
# again; on part-route-3 it was in its fourth such round after 2 h 40 min and was stopped. The rules
# come off every net first.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "route: non-default rules taken off $ndr_nets nets"
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $part_dir/5_1_congestion.rpt -verbose
write_db $part_dir/5_1_grt_initial.odb
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Setup is repaired on the global route's parasitics, as in part-route-1, whose detailed route
# then ended clean. The clock groups are not balanced again here, nor is hold repaired: on these
# parasitics the tree reads 100 to 300 ps slower than the placement estimate that cts.tcl
# balanced it on, with its groups 207.6 ps apart (part-route-4: 680 to 888 ps, against 585 ps and
# 30 ps at the tree), where the routed and extracted part-route-1b had them 64 ps apart (621 to
# 685 ps, part-skew-probe). A balance on them (on part-route-3b's global route,
# part-balance-probe-1) added 369 delay cells and left the groups 778 to 990 ps, further apart
# than before, and a hold repair would follow the same overstated skew. The balance stays for the
# extracted parasitics in clock_eco.tcl.
# repair_design is left out: after global routing it spent over 20 minutes in its wire-length
# search without a message. Slew and capacitance were repaired at placement and after the tree on
# an estimate of routed wires, and the sign-off electrical check judges them on the routed design.
# The global route follows every change. No parasitics are estimated between the incremental
# route's start and end: there, repair_timing stopped with EST-0104 (part-route-4).
global_route -start_incremental
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion \
  -congestion_report_file $part_dir/5_1_congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -digits 1
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -digits 1
report_check_types -max_slew -max_capacitance -violators
write_db $part_dir/5_1_grt.odb

# Detailed route. ASAP7 has no antenna rules, so no repair stage runs before it.
detailed_route -output_drc $part_dir/5_2_route_drc.rpt -save_guide_updates -verbose 1
write_db $part_dir/5_2_droute.odb

# Fill, then the supplies of everything added since placement
# Fill of every flavour, since a gap takes a filler of its neighbours' threshold implant
set fillers {}
foreach vt $::env(FLOW_VT) {
  set tag [string map {VT ""} $vt]
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $part_dir/5_route.odb
