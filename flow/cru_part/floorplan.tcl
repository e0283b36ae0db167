# cru_part floorplan

set part_dir $::env(PART_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set primary_vt [string map {VT ""} [lindex $::env(FLOW_VT) 0]]

# Libraries and netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(FLOW_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
source [file dirname [info script]]/libraries.tcl
read_verilog $part_dir/1_synth.v
link_design cru_part
set_dont_use $::env(DONT_USE_CELLS)

# Square outline for 48% utilization, the core four rows in
set die 262.44
set core_left 1.08
set core_right [expr {$die - $core_left}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die $die] \
  -core_area [list $core_left $core_left $core_right $core_right]
source $platform/openRoad/make_tracks.tcl

# Tie cells, one for each load
repair_tie_fanout [lindex [get_lib_pins */TIELOx1_ASAP7_75t_$primary_vt/L] 0]
repair_tie_fanout [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_$primary_vt/H] 0]

# Table macros. Columns A and C are mirrored so that their pins face east into channels AB and
# CD, where B and D face west. The rows are stacked against the top edge on a pitch of 2.16 um
# multiples, which keeps every macro on the rows and its M4 pins on tracks, and the band along
# the spine edge takes the rest of the height.
set macro_width 33.25
set macro_height 46.8
set margin 2.16
set gap 4.32
set channel [expr {($core_right - $core_left - 2 * $margin - 4 * $macro_width - $gap) / 2}]
set column_a [expr {$core_left + $margin}]
set column_b [expr {$column_a + $macro_width + $channel}]
set column_c [expr {$column_b + $macro_width + $gap}]
set column_d [expr {$column_c + $macro_width + $channel}]
set row_pitch 49.68
set band_top [expr {$core_right - $margin - 3 * $row_pitch - $macro_height}]
set band_top [expr {floor($band_top / 2.16) * 2.16}]
puts [format "channels %.2f um, band %.2f um" $channel [expr {$band_top - $core_left}]]

# Shards 0-3 (E_0-E_3) in A, 4-7 (E_4-E_7) in C, 8-11 (P_0-P_3) in B, 12-15 (P_4-P_7) in D
set placement [dict create \
  0 [list $column_a MY] 1 [list $column_c MY] 2 [list $column_b R0] 3 [list $column_d R0]]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  if {![regexp {g_shard\\?\[(\d+)\\?\]} [$inst getName] -> shard]} {
    utl::error FLW 1 "[$inst getName] is no table shard"
  }
  lassign [dict get $placement [expr {$shard / 4}]] x orientation
  set x [expr {round($x / 0.054) * 0.054}]
  set y [expr {$band_top + ($shard % 4) * $row_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "shard %2d %s %s at %.3f %.3f" $shard [$inst getName] $orientation \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

# Pins, every one on an M5 track along the bottom (spine) edge
proc bits {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend names "$name\[$bit\]" }
  return $names
}

proc place_pins_from {names start pitch} {
  set x $start
  foreach name $names {
    set track [expr {round(($x - 0.012) / 0.048)}]
    place_pin -pin_name $name -layer M5 -location [list [expr {0.012 + 0.048 * $track}] 0.096] \
      -pin_size {0.024 0.192} -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

# Clock at the middle of the edge, the entry gate enable beside it
set middle [expr {$die / 2}]
place_pins_from {core_clk} $middle 0
place_pins_from [list {*}[bits part_quarter 2] rst_n] [expr {$middle - 1.92}] 0.48
place_pins_from {clk_en} [expr {$middle + 0.96}] 0

# Commands, challenge and sums around the middle
place_pins_from [list cmd_valid {*}[bits cmd_op 3] {*}[bits cmd_claims 4] {*}[bits cmd_round 3] \
  cmd_done wr_ready] [expr {$middle + 1.92}] 0.288
place_pins_from [list chal_valid {*}[bits chal_data 124]] [expr {$middle - 39}] 0.288
place_pins_from [list sum_valid {*}[bits sum_data 124]] [expr {$middle + 6}] 0.288

# Write words spread on both sides, low element west, high element east
place_pins_from [list wr_valid wr_desc {*}[bits wr_claim 3] {*}[bits wr_addr 6] \
  {*}[lrange [bits wr_data 256] 0 127]] 12 0.48
place_pins_from [lrange [bits wr_data 256] 128 255] [expr {$middle + 48}] 0.48

# BIST and scan at the east end, which faces the block's middle channel
place_pins_from [list mbist_en mbist_valid mbist_we {*}[bits mbist_addr 6] mbist_data mbist_clear \
  {*}[bits mbist_fail 16] scan_en test_mode {*}[bits scan_in 4] {*}[bits scan_out 4]] \
  [expr {$die - 16}] 0.288

# Taps, with rows cut 2 um around the macros
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_$primary_vt \
  -endcap_master TAPCELL_ASAP7_75t_$primary_vt -halo_width_x 2 -halo_width_y 2

# Utilization, cells and macros over the core
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($core_right - $core_left) ** 2}]
puts [format "core %.2f um2, macros %.1f um2, cells %.1f um2, utilization %.1f%%" $core_area \
  $macro_area $cell_area [expr {100 * ($macro_area + $cell_area) / $core_area}]]

write_db $part_dir/2_1_floorplan.odb
