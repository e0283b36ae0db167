# cru_top scan flops and clock gate test enables
#
# As in the partition, every DFFHQN flop becomes the SDFH of the same drive and Vt, with SI left
# open until the chains are stitched after global placement. The reset synchronizers' flops have
# an asynchronous reset, for which ASAP7 has no scan flop, so they stay out of the chains.

set top_dir $::env(TOP_DIR)
read_db $top_dir/2_2_pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Flops
set swapped 0
set unscanned {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFFASRHQN* $master_name]} {
    lappend unscanned [$inst getName]
    continue
  }
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block $scan_master ${name}_scan]
  foreach pin {CLK D QN} {
    [$scan_flop findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}
puts "scan: $swapped flops swapped to SDFH"
puts "scan: [llength $unscanned] asynchronous reset flops left out: [lsort $unscanned]"

# Any other register would be left out of the chains
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDFL|DHL|DLL)} $master_name] && ![string match DFFASRHQN* $master_name]} {
    utl::error FLW 2 "[$inst getName] ($master_name) has no scan equivalent"
  }
}

# Clock gates' test enables
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  if {[$enable getNet] ne $scan_enable} {
    puts "scan: [$inst getName] SE moved to scan_en"
    $enable disconnect
    $enable connect $scan_enable
  }
  incr gates
}
puts "scan: $gates clock gates with SE on scan_en"

write_db $top_dir/2_3_scan.odb
