# Mean clock arrival of each clock group of a routed partition: late arrival with the slow corner
# and early with the fast one, on its extracted parasitics. Run from the project root:
#   PART_DB=build/cru_part/6_final.odb PART_SPEF=build/cru_part/6_final.spef FLOW_VT="LVT RVT SLVT" \
#     openroad -no_init -exit scripts/clock_groups.tcl
read_db $::env(PART_DB)
source flow/cru_part/libraries.tcl
set ::clock_tree_built 1
read_sdc constraints/cru_part.flow.sdc
read_spef -corner slow $::env(PART_SPEF)
read_spef -corner fast $::env(PART_SPEF)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
# The gate whose tree a clock pin hangs from, or free for the entry gate's own tree
proc group_of {iterm} {
  set net [$iterm getNet]
  set below ""
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[$inst getName] eq "clock_root_drive"} { return "free" }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      if {[$inst getName] eq "u_entry_gate/u_icg"} { return "free" }
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { return "?" }
    set net [$input getNet]
  }
  return "?"
}
set sums [dict create]
foreach inst [$block getInsts] {
  set m [$inst getMaster]
  set pin [$inst findITerm [expr {[$m isBlock] ? "clk" : "CLK"}]]
  if {$pin eq "NULL" || [string match ICG* [$m getName]]} continue
  set g [group_of $pin]
  if {[string match *fakeram* [$m getName]]} { set g "macro" }
  set p [get_pins -quiet [string map {\\ ""} [$inst getName]]/[[$pin getMTerm] getName]]
  if {$p eq ""} continue
  set a [get_property $p arrival_max_rise]
  set b [get_property $p arrival_min_rise]
  dict lappend sums $g [list $a $b]
}
dict for {g l} $sums {
  set n [llength $l]
  set mx 0; set mn 0; set hi -1e9; set lo 1e9
  foreach e $l { lassign $e a b; set mx [expr {$mx+$a}]; set mn [expr {$mn+$b}]; set hi [expr {max($hi,$a)}]; set lo [expr {min($lo,$a)}] }
  puts [format "group %-40s n %5d slow-max mean %.1f (%.1f..%.1f) fast-min mean %.1f" $g $n [expr {$mx/$n}] $lo $hi [expr {$mn/$n}]]
}
