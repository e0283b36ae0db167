# cru_part power grid

set part_dir $::env(PART_DIR)
read_db $part_dir/2_1_floorplan.odb
set block [ord::get_db_block]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The band is the core below the lowest macro row and its 2 um keep-out.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_height [expr {double([$core dy]) / $dbu}]
set band_top [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { set band_top [expr {min($band_top, [[$inst getBBox] yMin])}] }
}
set band_top [expr {$band_top - 2 * $dbu}]
set band_height [expr {double($band_top - [$core yMin]) / $dbu}]

# Standard cell grid. M6 straps are twice as dense over the band, where the datapath draws most
# of the current, and every M6 strap is a pin for the top's M7 grid. A pair of M6 straps spans
# 0.672 um.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513 \
  -number_of_straps [expr {int(($band_height - 0.513 - 0.672) / 2.7) + 1}]
set upper_offset [expr {$band_height + 1.0}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset $upper_offset \
  -number_of_straps [expr {int(($core_height - $upper_offset - 0.672) / 5.4) + 1}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Table macros, whose supply pins are M4 bars across their width
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeram7_64x256 -halo {2 2 2 2}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Every other M5 strap pair ends at the band's top edge, so that M5 is twice as dense over the
# band as over the channels, which need M5 for the claim selects. pdngen draws a strap over the
# whole core, so the upper part of those straps and their vias are removed here.
foreach net_name {VDD VSS} {
  set swires [[$block findNet $net_name] getSWires]
  set straps {}
  foreach swire $swires {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
      if {[$box yMax] - [$box yMin] < 100 * $dbu} continue
      lappend straps [list [$box xMin] [$box xMax] $box $swire]
    }
  }
  set trimmed {}
  set index 0
  foreach strap [lsort -integer -index 0 $straps] {
    if {[incr index] % 2 == 0} { lappend trimmed $strap }
  }
  set starts [lmap strap $trimmed {lindex $strap 0}]

  foreach shape [concat {*}[lmap swire $swires {$swire getWires}]] {
    if {[$shape yMax] <= $band_top} continue
    set center_x [expr {([$shape xMin] + [$shape xMax]) / 2}]
    set nearest [lsearch -sorted -integer -bisect $starts $center_x]
    if {$nearest < 0 || $center_x > [lindex $trimmed $nearest 1]} continue
    if {[$shape isVia]} {
      set via [$shape getBlockVia]
      if {$via eq "NULL"} { set via [$shape getTechVia] }
      set drop [expr {[[$via getBottomLayer] getName] in {M2 M3 M4 M5}}]
    } else {
      set drop [expr {[[$shape getTechLayer] getName] in {M3 M4}}]
    }
    if {$drop && [$shape yMin] >= $band_top} { odb::dbSBox_destroy $shape }
  }

  foreach strap $trimmed {
    lassign $strap x_min x_max box swire
    odb::dbSBox_create $swire [$box getTechLayer] $x_min [$box yMin] $x_max $band_top \
      [$box getWireShapeType]
    odb::dbSBox_destroy $box
  }
}

# Connectivity of the grid and the macros, the cells being unplaced yet
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $part_dir/2_2_pdn.odb
