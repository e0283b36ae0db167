# Placed design and flow settings against the floorplan and scan targets

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set design [$block getName]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# Targets by level. Chains lists the level's own chains, and through the partitions' chains,
# which the top passes from its ports to the partition pins. Pins give the patterns, edge and
# layers of each port group, macros the orientation of each instance pattern.
set targets [dict create \
  cru_part [dict create \
    utilization {45 55} \
    chains {0 1 2 3} \
    through {} \
    pins {{*} bottom {M5 M3}} \
    macros {{g_shard\\?\[[0-7]\\?\]\.} MY {g_shard\\?\[([89]|1[0-5])\\?\]\.} R0}] \
  cru_top [dict create \
    utilization {} \
    chains {16 17 18 19} \
    through {u_part0 0 u_part1 4 u_part2 8 u_part3 12} \
    pins {{ld_* res_*} left {M4 M6} {rs_* ch_*} top {M7} \
      {ahb_* test_mode scan_* mbist_* core_clk fab_clk core_rst_n fab_rst_n} bottom {M7}} \
    macros {{^u_part0$} R0 {^u_part1$} MY {^u_part2$} MX {^u_part3$} R180 \
      {_lo/u_macro$} MY {_hi/u_macro$} R0}]]
if {![dict exists $targets $design]} {
  fail "no targets for $design"
  exit 1
}
set target [dict get $targets $design]

# Utilization, cells and macros over the core
set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100 * $used / (double([$core dx]) * [$core dy])}]
set window [dict get $target utilization]
puts [format "utilization: %.1f%%%s" $utilization [expr {[llength $window] ? "" : ", no target for $design"}]]
if {[llength $window]} {
  lassign $window low high
  if {$utilization < $low || $utilization > $high} {
    fail [format "utilization: %.1f%% is outside %s%% to %s%%" $utilization $low $high]
  }
}

# Keep-outs: the halo that the floorplan cut the rows by
set script [open $::env(CHECK_FLOW)/floorplan.tcl]
set floorplan [read $script]
close $script
if {![regexp {tapcell.*-halo_width_x\s+([\d.]+)\s+-halo_width_y\s+([\d.]+)} $floorplan -> halo_x halo_y]} {
  fail "keep-outs: no tapcell halo in $::env(CHECK_FLOW)/floorplan.tcl"
  set halo_x 0
  set halo_y 0
}
set halo_x [ord::microns_to_dbu $halo_x]
set halo_y [ord::microns_to_dbu $halo_y]
set keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keep_outs [list [$inst getName] [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out macro x_min y_min x_max y_max
    if {[$box xMin] < $x_max && [$box xMax] > $x_min && [$box yMin] < $y_max && [$box yMax] > $y_min} {
      if {[incr intruders] <= 10} {
        fail "keep-outs: [$inst getName] lies in the halo of $macro"
      }
    }
  }
}
if {$intruders > 10} {
  fail "keep-outs: [expr {$intruders - 10}] more cells in macro halos"
}
puts "keep-outs: [ord::dbu_to_microns $halo_x] x [ord::dbu_to_microns $halo_y] um around [llength $keep_outs] macros"

# Routing layers, the flow's against the specification's
set limits_path [file join [file dirname [info script]] .. signoff $design.limits.toml]
set limits_file [open $limits_path]
set limits [read $limits_file]
close $limits_file
if {![regexp {\ntop_layer\s*=\s*"(\w+)"} $limits -> top_layer] ||
    ![regexp {\ntop_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer]} {
  fail "layers: no top_layer or top_supply_layer in $limits_path"
  exit 1
}
set max_level [$block getMaxRoutingLayer]
set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
if {$max_level < 1} {
  fail "layers: the database holds no routing layers"
} elseif {[[$tech findRoutingLayer $max_level] getName] ne $top_layer} {
  fail "layers: the flow routes to [[$tech findRoutingLayer $max_level] getName], the specification to $top_layer"
}
if {[$block getMaxLayerForClock] > $max_level} {
  fail "layers: clocks route above signal level $max_level"
}
puts "layers: signals to level $max_level, $top_layer in the specification, supply pins to $top_supply_layer"

# Pin sides and layers
set die [$block getDieArea]
set pins_checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  set side ""
  foreach {patterns edge layers} [dict get $target pins] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $edge
        set allowed $layers
        break
      }
    }
    if {$side ne ""} break
  }
  if {$side eq "" && !$supply} {
    fail "pins: $name has no side in the plan"
    continue
  }
  set boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
  if {![llength $boxes]} {
    fail "pins: $name is not placed"
  }
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$supply} {
      if {[$layer getRoutingLevel] > $supply_level} {
        fail "pins: supply pin $name on [$layer getName]"
      }
      continue
    }
    set edges {}
    if {[$box xMin] == [$die xMin]} { lappend edges left }
    if {[$box xMax] == [$die xMax]} { lappend edges right }
    if {[$box yMin] == [$die yMin]} { lappend edges bottom }
    if {[$box yMax] == [$die yMax]} { lappend edges top }
    if {$side ni $edges} {
      fail "pins: $name is on the [expr {[llength $edges] ? [join $edges] : "no"}] edge, not the $side"
    }
    if {[$layer getName] ni $allowed} {
      fail "pins: $name is on [$layer getName], not [join $allowed " or "]"
    }
    if {[$layer getRoutingLevel] > $max_level} {
      fail "pins: $name on [$layer getName] lies above the routing layers"
    }
  }
  if {!$supply} {
    incr pins_checked
  }
}
puts "pins: $pins_checked signal pins checked"

# Macro orientation
set orientations {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  dict incr orientations [$inst getOrient]
  set expected ""
  foreach {pattern orientation} [dict get $target macros] {
    if {[regexp $pattern $name]} {
      set expected $orientation
      break
    }
  }
  if {$expected eq ""} {
    fail "macros: $name has no orientation in the plan"
  } elseif {[$inst getOrient] ne $expected} {
    fail "macros: $name is [$inst getOrient], not $expected"
  }
}
puts "macros: [join [lmap {orientation count} $orientations {format "%d %s" $count $orientation}] ", "]"

# Table columns A to D from west to east, with E_i and P_i at row i % 4, row 0 nearest the band
if {$design eq "cru_part"} {
  set column_x [dict create]
  set row_y [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {g_shard\\?\[(\d+)\\?\]} [$inst getName] -> shard]} continue
    if {![[$inst getMaster] isBlock]} continue
    dict lappend column_x [lindex {A C B D} [expr {$shard / 4}]] [[$inst getBBox] xMin]
    dict lappend row_y [expr {$shard % 4}] [[$inst getBBox] yMin]
  }
  set columns {}
  foreach column {A B C D} {
    set xs [lsort -unique -integer [dict get $column_x $column]]
    if {[llength $xs] != 1} {
      fail "macros: column $column is not aligned ([llength $xs] x positions)"
    }
    lappend columns [lindex $xs 0]
  }
  if {$columns ne [lsort -integer $columns]} {
    fail "macros: columns A to D are not in order from west to east"
  }
  set rows {}
  foreach row {0 1 2 3} {
    set ys [lsort -unique -integer [dict get $row_y $row]]
    if {[llength $ys] != 1} {
      fail "macros: row $row is not aligned ([llength $ys] y positions)"
    }
    lappend rows [lindex $ys 0]
  }
  if {$rows ne [lsort -integer $rows]} {
    fail "macros: rows 0 to 3 are not in order from the band up"
  }
}

# Scan chains. Repair may buffer a chain link, so a link is followed through buffers and
# inverters, and scan_en and the clocks are traced back through buffers and clock gates.
set stages [dict create]
proc stage_pins {master} {
  set name [$master getName]
  if {![dict exists $::stages $name]} {
    set inputs {}
    set outputs {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      switch [$mterm getIoType] {
        INPUT { lappend inputs [$mterm getName] }
        OUTPUT { lappend outputs [$mterm getName] }
      }
    }
    set pins {}
    if {[llength $inputs] == 1 && [llength $outputs] == 1} {
      set pins [list {*}$inputs {*}$outputs]
    }
    dict set ::stages $name $pins
  }
  return [dict get $::stages $name]
}

proc scan_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list flop [$inst getName] $inst]
      } elseif {[$master isBlock] && [string match scan_in* $pin]} {
        lappend found [list pin "[$inst getName]/$pin" $iterm]
      } elseif {[llength [set stage [stage_pins $master]]]} {
        lappend pending [[$inst findITerm [lindex $stage 1]] getNet]
      }
    }
  }
  return $found
}

set sources [dict create]
proc source_port {net} {
  if {$net eq "NULL"} {
    return {}
  }
  set key [$net getId]
  if {[dict exists $::sources $key]} {
    return [dict get $::sources $key]
  }
  set result {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set result [list [$bterm getName] 0]
    }
  }
  if {$result eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set stage [stage_pins $master]
      if {[llength $stage]} {
        lassign [source_port [[$inst findITerm [lindex $stage 0]] getNet]] port inversions
        if {$port ne ""} {
          set result [list $port [expr {$inversions + [string match INV* [$master getName]]}]]
        }
      } elseif {[[$iterm getMTerm] getName] eq "GCLK"} {
        set result [source_port [[$inst findITerm CLK] getNet]]
      }
      break
    }
  }
  dict set ::sources $key $result
  return $result
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set unchained [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    dict set unchained [$inst getName] $inst
  }
}
set scan_flops [dict size $unchained]

set chains [dict create]
foreach chain [dict get $target chains] {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL"} {
    fail "scan: no port scan_in\[$chain\]"
    continue
  }
  set from "scan_in\[$chain\]"
  set net [$scan_in getNet]
  set order {}
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set names [join [lmap load [lrange $loads 0 2] {lindex $load 1}] ", "]
      fail "scan: chain $chain, $from reaches [llength $loads] scan inputs or ports[expr {$names eq "" ? "" : " ($names)"}]"
      break
    }
    lassign [lindex $loads 0] kind name object
    if {$kind ne "flop"} {
      if {$name ne "scan_out\[$chain\]"} {
        fail "scan: chain $chain ends at $name, not scan_out\[$chain\]"
      }
      break
    }
    if {![dict exists $unchained $name]} {
      fail "scan: chain $chain reaches $name a second time"
      break
    }
    dict unset unchained $name
    lappend order $object
    set from $name
    set net [output_net $object]
  }
  dict set chains $chain $order
}
if {[dict size $unchained]} {
  fail "scan: [dict size $unchained] of $scan_flops scan flops on no chain, first [lindex [dict keys $unchained] 0]"
}

# Partition chains at the top, port to partition pin and back
foreach {partition first} [dict get $target through] {
  for {set bit 0} {$bit < 4} {incr bit} {
    set chain [expr {$first + $bit}]
    set loads [scan_loads [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    set reached [join [lmap load $loads {lindex $load 1}] ", "]
    if {$reached ne "$partition/scan_in\[$bit\]"} {
      fail "scan: scan_in\[$chain\] reaches [expr {$reached eq "" ? "nothing" : $reached}], not $partition/scan_in\[$bit\]"
    }
    set pin [[$block findInst $partition] findITerm "scan_out\[$bit\]"]
    set loads [scan_loads [$pin getNet]]
    set reached [join [lmap load $loads {lindex $load 1}] ", "]
    if {$reached ne "scan_out\[$chain\]"} {
      fail "scan: $partition/scan_out\[$bit\] reaches [expr {$reached eq "" ? "nothing" : $reached}], not scan_out\[$chain\]"
    }
  }
}

# Every scan_in port is one of the level's chains or a partition's
set expected_ports [dict get $target chains]
foreach {partition first} [dict get $target through] {
  lappend expected_ports $first [expr {$first + 1}] [expr {$first + 2}] [expr {$first + 3}]
}
set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
    lappend ports $bit
  }
}
if {[lsort -integer $ports] ne [lsort -integer $expected_ports]} {
  fail "scan: scan_in ports [lsort -integer $ports], expected [lsort -integer $expected_ports]"
}

# Chain order as stitched and recorded
set listed [dict create]
if {[catch {open $::env(CHECK_CHAINS)} chain_file]} {
  fail "scan: $chain_file"
} else {
  while {[gets $chain_file line] >= 0} {
    if {[regexp {^chain (\d+)} $line -> chain]} {
      dict set listed $chain {}
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
      dict lappend listed $chain $name
    }
  }
  close $chain_file
}
if {[lsort -integer [dict keys $listed]] ne [lsort -integer [dict keys $chains]]} {
  fail "scan: $::env(CHECK_CHAINS) lists chains [dict keys $listed], the netlist has [dict keys $chains]"
}
dict for {chain order} $chains {
  if {![dict exists $listed $chain]} continue
  set names [lmap flop $order {$flop getName}]
  if {$names ne [dict get $listed $chain]} {
    set index 0
    while {[lindex $names $index] eq [lindex [dict get $listed $chain] $index]} {
      incr index
    }
    set traced [lindex $names $index]
    set recorded [lindex [dict get $listed $chain] $index]
    fail "scan: chain $chain departs from $::env(CHECK_CHAINS) at flop $index\
      ([expr {$traced eq "" ? "none" : $traced}] in the netlist, [expr {$recorded eq "" ? "none" : $recorded}] listed)"
  }
}

# Clock, scan enable and last flop of each chain
set lengths [dict create]
dict for {chain order} $chains {
  set clocks {}
  set enables 0
  foreach flop $order {
    lappend clocks [lindex [source_port [[$flop findITerm CLK] getNet]] 0]
    lassign [source_port [[$flop findITerm SE] getNet]] enable inversions
    if {$enable ne "scan_en" || $inversions % 2} {
      if {[incr enables] == 1} {
        fail "scan: chain $chain, SE of [$flop getName] is not driven by scan_en"
      }
    }
  }
  if {$enables > 1} {
    fail "scan: chain $chain, [expr {$enables - 1}] more flops without scan_en on SE"
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] != 1 || [lindex $clocks 0] eq ""} {
    fail "scan: chain $chain is clocked from [expr {[llength $clocks] ? [join $clocks ", "] : "no port"}]"
  }
  dict lappend lengths [lindex $clocks 0] $chain [llength $order]
  set last [lindex $order end]
  if {$last ne "" && [regexp {sync[^/]*/(meta|stage\\?\[0\\?\])(\\?\[|\$|$)} [$last getName]]} {
    fail "scan: chain $chain ends on synchronizer first stage [$last getName]"
  }
  puts "scan: chain $chain, [llength $order] flops on [join $clocks], last [expr {$last eq "" ? "none" : [$last getName]}]"
}

# Chain lengths of each clock within 1%
dict for {clock counts} $lengths {
  set sizes [dict values $counts]
  set shortest [tcl::mathfunc::min {*}$sizes]
  set longest [tcl::mathfunc::max {*}$sizes]
  if {$longest - $shortest > 0.01 * $longest} {
    fail "scan: chains [dict keys $counts] on $clock range from $shortest to $longest flops"
  }
}

if {$failures} {
  puts "check_floorplan: $failures [expr {$failures == 1 ? "failure" : "failures"}]"
  exit 1
}
puts "check_floorplan: pass"
