# cru_part ECO, third step: detailed route of the nets that eco.tcl changed, fill, and the timing on
# extracted parasitics (after the database is written)

set part_dir $::env(PART_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $part_dir/5_3_eco_grt.odb
source [file dirname [info script]]/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(PART_SDC)
set_dont_use $::env(DONT_USE_CELLS)
source $platform/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6
set block [ord::get_db_block]

# Wires of the nets that the first step left alone are kept. (Kept wires failed before on
# databases written after an extraction in the same session: 1.65 million violations at 30% of the
# first pass here, part-eco-1, and 479,313 at 10% at the top, top-eco-1; eco_extract.tcl now
# extracts apart.) A detailed route on a routed database can stop with DRT-1231 on a pin without
# an access point, on a net that the ECO did not touch: the flow (Makefile) then lists that pin in
# ECO_CLEAR_PINS and runs this stage again, and the wires of every listed pin's net go here.
set cleared 0
if {[info exists ::env(ECO_CLEAR_PINS)] && [file exists $::env(ECO_CLEAR_PINS)]} {
  set handle [open $::env(ECO_CLEAR_PINS)]
  set pins [split [string trim [read $handle]] "\n"]
  close $handle
  foreach pin $pins {
    set pin [string trim $pin]
    if {$pin eq ""} continue
    set slash [string last / $pin]
    # The router prints the database's name, escapes included (u_mul/g_mult\[2\].u_base_mul/...);
    # a name written without them is tried as well
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} [string range $pin 0 [expr {$slash - 1}]]]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 22 "ECO_CLEAR_PINS names $pin, whose instance is not in the database"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 23 "ECO_CLEAR_PINS names $pin, which is no connected pin"
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
}
puts "eco_route: wires of $cleared nets on pins without access taken off"

# With ECO_ROUTE_ALL = 1 every signal and clock wire goes and the router takes every net from the
# guides that eco.tcl left: the routed guides of the untouched nets and the new ones of the changed
# nets. On the partition the kept-wire route never converged (part-eco-2d: 8,745 violations in its
# third pass after 67 minutes), while its first detailed route from guides ended clean in six
# passes (part-route-5, 54 minutes).
if {[info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL)} {
  set taken 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr taken
    }
  }
  puts "eco_route: wires of all $taken routed nets taken off; the guides stay"
}
detailed_route -output_drc $part_dir/5_3_eco_drc.rpt -verbose 1

# Fill of every flavour, since a gap takes a filler of its neighbours' threshold implant
set fillers {}
foreach vt $::env(FLOW_VT) {
  set tag [string map {VT ""} $vt]
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement -verbose
write_db $part_dir/5_3_eco.odb

# Timing after the changes
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $part_dir/5_3_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $part_dir/5_3_eco.spef
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
