# Placed database against its constraints, macro rules and supplies

read_db $::env(CHECK_DB)
source $::env(CHECK_FLOW)/libraries.tcl
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# Constraints. OpenSTA only warns when an SDC command's objects are not found, and the command
# then constrains nothing, so every warning while reading counts as a failure.
tee -quiet -variable sdc_log [list read_sdc $::env(CHECK_SDC)]
foreach line [split $sdc_log "\n"] {
  if {[regexp {(WARNING|ERROR) STA-} $line]} {
    fail "sdc: $line"
  }
}
puts "sdc: $::env(CHECK_SDC) read"

# Clocks, port delays, loops and unconstrained endpoints
if {![check_setup -verbose]} {
  fail "timing setup: check_setup reports the lines above"
} else {
  puts "timing setup: no unconstrained endpoint, missing delay, loop or clock issue"
}

# Macros
set core [$block getCoreArea]
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set row [lindex [$block getRows] 0]
lassign [$row getOrigin] row_x row_y
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  set status [$inst getPlacementStatus]
  if {$status ni {PLACED FIRM LOCKED}} {
    fail "macros: $name is $status"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid || [$box xMax] % $grid || [$box yMax] % $grid} {
    fail "macros: $name is off the manufacturing grid"
  }

  # The top's partitions stand at the die corners, past the core and its rows.
  if {[$master getName] eq "cru_part"} {
    set bound $die
    set bound_name die
  } else {
    set bound $core
    set bound_name core
    if {([$box xMin] - $row_x) % $site_width || ([$box yMin] - $row_y) % $row_height} {
      fail "macros: $name at ([$box xMin], [$box yMin]) is off the site and row grid"
    }
  }
  if {[$box xMin] < [$bound xMin] || [$box yMin] < [$bound yMin] ||
      [$box xMax] > [$bound xMax] || [$box yMax] > [$bound yMax]} {
    fail "macros: $name reaches outside the $bound_name"
  }

  foreach other $boxes {
    lassign $other other_name x_min y_min x_max y_max
    if {[$box xMin] < $x_max && [$box xMax] > $x_min && [$box yMin] < $y_max && [$box yMax] > $y_min} {
      fail "macros: $name overlaps $other_name"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "macros: [llength $boxes] checked"

# Standard cells
if {[catch {check_placement -verbose} message]} {
  fail "placement: $message"
} else {
  puts "placement: legal"
}

# Supply grid of each net
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} connected] || !$connected} {
    fail "supply: check_power_grid -net $net_name: $connected"
  }
}

# Every supply pin on a supply net of its own type. check_power_grid only sees the instances
# that are on the net, so an instance added after global_connect passes it unnoticed.
set open [dict create]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type || ![$net isSpecial]} {
      dict lappend open [[$inst getMaster] getName] "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
dict for {master pins} $open {
  fail "supply: [llength $pins] $master supply pins on no supply net, first [lindex $pins 0]"
}

if {$failures} {
  puts "check_placed: $failures [expr {$failures == 1 ? "failure" : "failures"}]"
  exit 1
}
puts "check_placed: pass"
