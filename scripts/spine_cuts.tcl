# Pin positions of every signal net of a top database, for scripts/spine_cuts.py. Run from the
# project root:
#   TOP_DB=build/cru_top/4_cts.odb NET_PINS=build/net_pins.txt openroad -no_init -exit scripts/spine_cuts.tcl
read_db $::env(TOP_DB)
set out [open $::env(NET_PINS) w]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      # a macro's or partition's pin at its own shape
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    } else {
      lassign [$inst getLocation] x y
      set x [expr {double($x) / $dbu}]
      set y [expr {double($y) / $dbu}]
    }
    lappend pins "$x $y [$inst getName]"
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pins "[expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]\
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] PORT"
  }
  puts $out "NET [$net getName] [llength $pins]"
  foreach pin $pins { puts $out "  $pin" }
}
close $out
