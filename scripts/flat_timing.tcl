# Flat setup and hold of one mode and corner

source [file dirname [info script]]/flat_load.tcl

# Boundary pins of the four copies, the clock pin aside
set boundary {}
foreach name $partitions {
  foreach pin [get_pins $name/*] {
    if {[get_name $pin] ne "core_clk"} {
      lappend boundary $pin
    }
  }
}

# Worst paths, overall and across the levels
foreach {check side} {setup max hold min} {
  report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $out/$check.rpt
  report_checks -path_delay $side -through $boundary -group_path_count 5 -endpoint_path_count 1 \
    -sort_by_slack -fields {slew cap fanout} -digits 1 > $out/${check}_across.rpt
}

# Registers that no clock reaches would have no path at all. A clock pin that the mode's case
# analysis holds at a constant (a clock gate whose enable the mode closes, as mbist_en closes the
# load registers' gates in bist) has no edge in that mode, so it is listed in held_clock_pins.txt
# and counted; any other clock pin without a clock stops the session.
set unclocked {}
set held {}
foreach pin [all_registers -clock_pins] {
  if {[llength [get_property $pin clocks]] == 0} {
    set value [sta::pin_sim_logic_value $pin]
    if {$value eq "0" || $value eq "1"} {
      lappend held "[get_full_name $pin] $value"
    } else {
      lappend unclocked [get_full_name $pin]
    }
  }
}
set held_file [open $out/held_clock_pins.txt w]
puts $held_file [join $held "\n"]
close $held_file
puts "flat: $mode $corner: [llength $held] register clock pins held constant by case analysis"
if {[llength $unclocked]} {
  error "[llength $unclocked] register clock pins see no clock in $mode, for example [lrange $unclocked 0 4]"
}

# Summary
# A check with no path at all reads as infinite slack, so the timed endpoints are counted too. The
# timer frees the path ends of one search at the next, so each is read before the next search.
set summary [open $out/summary.tsv w]
foreach {check side} {setup max hold min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 \
    -sort_by_slack]
  set count [llength $ends]
  set failing 0
  foreach end $ends {
    if {[$end slack] < 0} {
      incr failing
    }
  }
  if {$count} {
    set worst [sta::time_sta_ui [[lindex $ends 0] slack]]
  }
  set across [find_timing_paths -path_delay $side -through $boundary -group_path_count 1 \
    -endpoint_path_count 1 -sort_by_slack]
  if {$count == 0 || [llength $across] == 0} {
    error "$check: no timed path in $mode at $corner ($count endpoints, [llength $across] across the levels)"
  }
  set across_worst [sta::time_sta_ui [[lindex $across 0] slack]]
  set tns [total_negative_slack -$side]
  puts $summary [join [list $check $mode $corner $clocks [format %.1f $worst] [format %.1f $tns] \
    $failing $count [format %.1f $across_worst]] \t]
}
close $summary
puts [format "flat: %s %s done in %d s" $mode $corner [expr {[clock seconds] - $started}]]
