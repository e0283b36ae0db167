# cru_part scan flops

set part_dir $::env(PART_DIR)
read_db $part_dir/2_2_pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# scan_replace fails on ASAP7, so every DFFHQN flop is replaced here by the SDFH of the same drive
# and Vt. SDFH has only QN, as DFFHQN has, so the functional path keeps its polarity and only the
# scan path inverts at each flop. SI stays open until the chains are stitched after global
# placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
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

# Any other register would be left out of the chains
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDFL|DHL|DLL)} $master_name]} {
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

# Supplies of the cells added in this stage
global_connect

write_db $part_dir/2_3_scan.odb
