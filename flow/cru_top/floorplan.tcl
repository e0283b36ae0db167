# cru_top floorplan: die from the partition outline, partitions, memories and taps

set top_dir $::env(TOP_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set primary_vt [string map {VT ""} [lindex $::env(FLOW_VT) 0]]

# Libraries and netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(FLOW_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_128x64.lef
read_lef $::env(PART_VIEWS)/cru_part.lef
source [file dirname [info script]]/libraries.tcl
read_verilog $top_dir/1_synth.v
link_design cru_top
read_sdc $::env(TOP_SDC)
set_dont_use $::env(DONT_USE_CELLS)

# Die: two partitions a row with a channel of at most 12 um between the columns, and two rows
# with the spine between them. The partitions' pins sit on M5 tracks (offset 0.012 um, pitch
# 0.048 um), so the east column starts where its mirrored pins land on the top's tracks too,
# and the north row starts on a row boundary.
set block [ord::get_db_block]
set part_master [[ord::get_db] findMaster cru_part]
set part_width [ord::dbu_to_microns [$part_master getWidth]]
set part_height [ord::dbu_to_microns [$part_master getHeight]]
set channel 12.0
set spine $::env(TOP_SPINE)
set east_x [expr {floor((2 * $part_width + $channel - 0.024) / 0.048) * 0.048 + 0.024 - $part_width}]
set north_y [expr {floor(($part_height + $spine) / 0.27) * 0.27}]
set die_width [expr {$east_x + $part_width}]
set die_height [expr {$north_y + $part_height}]
set core_margin 1.08
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] \
    [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
puts [format "die %.3f x %.3f um, partitions %.3f x %.3f um, channel %.3f um, spine %.3f um" \
  $die_width $die_height $part_width $part_height [expr {$east_x - $part_width}] \
  [expr {$north_y - $part_height}]]

# Tie cells, one for each load
repair_tie_fanout [lindex [get_lib_pins */TIELOx1_ASAP7_75t_$primary_vt/L] 0]
repair_tie_fanout [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_$primary_vt/H] 0]

# Partitions at the die corners, every spine edge facing the spine (the bottom edge of the R0
# view). They reach past the core, whose rows stop 1.08 um inside the die so that the outer
# rails keep their vias, so they are placed by odb rather than place_macro.
foreach {name x y orientation} [list \
    u_part0 0 $north_y R0 \
    u_part1 $east_x $north_y MY \
    u_part2 0 0 MX \
    u_part3 $east_x 0 R180] {
  set inst [$block findInst $name]
  $inst setOrient $orientation
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

# Spine between the partition rows, as placed
set spine_bottom [ord::dbu_to_microns [[[$block findInst u_part2] getBBox] yMax]]
set spine_top [ord::dbu_to_microns [[[$block findInst u_part0] getBBox] yMin]]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set die_middle [expr {$die_width / 2}]

# Top memories in two pairs: the descriptor pair and the gathered-table pair, each centred at
# TOP_DESC_X and TOP_GATHER_X (um from the west edge). Each pair faces across a 10 um gap, lo
# mirrored with its pins east and hi upright with its pins west, so their pin logic shares the
# gap. Their y is a multiple of 2.16 um, which keeps them on the rows and their M4 pins on tracks.
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    lappend memories [$inst getName]
  }
}
set memory_master [[ord::get_db] findMaster fakeram7_128x64]
set memory_width [ord::dbu_to_microns [$memory_master getWidth]]
set memory_height [ord::dbu_to_microns [$memory_master getHeight]]
set pair_gap 10.0
set pair_width [expr {2 * $memory_width + $pair_gap}]
set desc_left [expr {$::env(TOP_DESC_X) - $pair_width / 2}]
set gather_left [expr {$::env(TOP_GATHER_X) - $pair_width / 2}]
set memory_y [expr {round(($spine_middle - $memory_height / 2) / 2.16) * 2.16}]
foreach {wrapper x orientation} [list \
    u_desc_lo $desc_left MY \
    u_desc_hi [expr {$desc_left + $memory_width + $pair_gap}] R0 \
    u_gather_lo $gather_left MY \
    u_gather_hi [expr {$gather_left + $memory_width + $pair_gap}] R0] {
  set name [lsearch -inline -glob $memories "*${wrapper}*"]
  if {$name eq ""} {
    utl::error FLW 1 "no fakeram7_128x64 under $wrapper"
  }
  set x [expr {round($x / 0.054) * 0.054}]
  place_macro -macro_name $name -location [list $x $memory_y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "%-28s %-16s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] \
      [[$inst getMaster] getName] [$inst getOrient] \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
}

# Taps, with rows cut 2 um around the partitions and memories
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_$primary_vt \
  -endcap_master TAPCELL_ASAP7_75t_$primary_vt \
  -halo_width_x 2 -halo_width_y 2

report_design_area
write_db $top_dir/2_1_floorplan.odb
