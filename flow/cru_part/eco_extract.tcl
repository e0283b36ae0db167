# cru_part ECO, first step: parasitics of the routed database, extracted in a session of their own
# and written as SPEF only. extract_parasitics re-encodes the wires that it reads, and the result
# is not the same geometry (a known OpenROAD issue): the top's database written after it had
# 479,313 detailed-route violations at 10% of the first pass with its wires kept (top-eco-1), as
# this partition's had 1.65 million at 30% (part-eco-1). The database is therefore never written
# here, and eco.tcl reads the SPEF.

set part_dir $::env(PART_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $part_dir/5_route.odb
source [file dirname [info script]]/libraries.tcl

# write_spef only warns when nothing was extracted, so a missing file stops the stage
file delete $part_dir/5_route.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $part_dir/5_route.spef
if {![file exists $part_dir/5_route.spef]} {
  utl::error FLW 31 "no parasitics extracted for cru_part's routed database"
}
