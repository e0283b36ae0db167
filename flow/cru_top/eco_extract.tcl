# cru_top ECO, first step: parasitics of the routed database, extracted in a session of their own
# and written as SPEF only. extract_parasitics re-encodes the wires that it reads, and the result
# is not the same geometry (a known OpenROAD issue): a database written after it had 479,313
# detailed-route violations at 10% of the first pass when its wires were kept (top-eco-1). The
# database is therefore never written here, and eco.tcl reads the SPEF.

set top_dir $::env(TOP_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $top_dir/5_route.odb
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/rename_nets.tcl

# write_spef only warns when nothing was extracted, so a missing file stops the stage
file delete $top_dir/5_route.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $top_dir/5_route.spef
if {![file exists $top_dir/5_route.spef]} {
  utl::error FLW 21 "no parasitics extracted for cru_top's routed database"
}
