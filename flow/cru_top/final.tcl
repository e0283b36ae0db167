# cru_top final database, netlist and parasitics

set top_dir $::env(TOP_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $top_dir/5_3_eco.odb
source [file dirname [info script]]/libraries.tcl

# The power grid is built again from grid.tcl, so that a database routed under an earlier grid gets
# the current one. Signals end at M7 and keep off the grid's straps, and the rebuild draws M1 to M7
# as before, so only M8, M9 and their vias can change; on a database built with this grid the
# shapes come out the same.
foreach supply {VDD VSS} {
  set net [[ord::get_db_block] findNet $supply]
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  }
}
source [file dirname [info script]]/grid.tcl
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Nets named as instances get a suffix (rename_nets.tcl); the ECO's database has it already
source [file dirname [info script]]/rename_nets.tcl

# Database and DEF first, since extraction drops the router's patches
write_db $top_dir/6_final.odb
write_def $top_dir/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $top_dir/6_final.v

# Parasitics of the top's own nets, the partitions' coming from their own SPEF. write_spef only
# warns when nothing was extracted, so a missing file stops the run, and the database goes too
# so that make does not take the stage as done.
file delete $top_dir/6_final.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $top_dir/6_final.spef
if {![file exists $top_dir/6_final.spef]} {
  file delete $top_dir/6_final.odb
  utl::error FLW 20 "no parasitics extracted for cru_top"
}
