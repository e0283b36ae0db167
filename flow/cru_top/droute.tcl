# cru_top detailed routing, from the saved global route and its repairs

set top_dir $::env(TOP_DIR)
read_db $top_dir/5_1_grt.odb
source [file dirname [info script]]/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Top signals end at M7; the grid owns M8 and M9. The global router's range went to M8 at no
# capacity only to keep M7 open over the partitions. detailed_route's own layer options are
# deprecated and stop it (DRT-0509), so the range is set here.
set_routing_layers -signal M2-M7 -clock M4-M7

# Detailed route. ASAP7 has no antenna rules, so no repair stage runs before it.
detailed_route -output_drc $top_dir/5_2_route_drc.rpt -save_guide_updates -verbose 1
write_db $top_dir/5_2_droute.odb

# Fill, then the supplies of everything added since placement
# Fill of every flavour, since a gap takes a filler of its neighbours' threshold implant
set fillers {}
foreach vt $::env(FLOW_VT) {
  set tag [string map {VT ""} $vt]
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers

# global_connect skips cells marked do-not-touch, which the clock trunk is, so the mark comes off
# while the supplies are joined
set held [lmap inst [[ord::get_db_block] getInsts] {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
foreach inst $held { $inst setDoNotTouch 0 }
global_connect
foreach inst $held { $inst setDoNotTouch 1 }
check_placement -verbose

write_db $top_dir/5_route.odb
