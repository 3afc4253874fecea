# Placed-database checks that stop CI, for one constraint mode

set mode $::env(PWG_MODE)
set global_placement [expr {[info exists ::env(PWG_PLACEMENT)] && $::env(PWG_PLACEMENT) eq "global"}]
set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

if {[catch {
  read_db $::env(PWG_DATABASE)
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  foreach library $::env(PWG_SLOW_LIBS) {
    read_liberty $library
  }
} message]} {
  fail "database or Liberty not read: $message"
  exit 1
}
set block [ord::get_db_block]

# Constraints
# A name that matches nothing is only a warning in OpenSTA, so the session's
# output is searched for it.
utl::teeStringBegin
set read_error [catch {read_sdc $::env(PWG_CONSTRAINTS)/pwg_$mode.sdc} message]
set sdc_output [utl::teeStringEnd]
if {$read_error} {
  fail "$mode: SDC not read: $message"
}
foreach line [split $sdc_output \n] {
  if {[regexp {\[WARNING STA-[0-9]+\] (port|pin|instance|cell|net|clock|library|lib cell) '[^']*' not found} $line]} {
    fail "$mode: $line"
  }
}

# Unconstrained endpoints
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose
set setup_output [utl::teeStringEnd]
foreach line [split $setup_output \n] {
  if {[regexp -nocase {^(warning|error)} $line]} {
    fail "$mode: check_setup: $line"
  }
}

if {$mode eq "flow"} {
  # Legal placement, macros included
  # Global placement leaves the cells off their sites, so there only the
  # macros are judged, by the checks below and by their overlaps.
  if {!$global_placement} {
    set violations [check_placement -verbose]
    if {$violations ne "" && $violations != 0} {
      fail "check_placement: $violations violations"
    }
  }

  # Macros inside the core, on the manufacturing and placement grids, and fixed
  set dbu [$block getDbUnitsPerMicron]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set site_width [[lindex [$block getRows] 0] getSpacing]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      fail "macro $name is off the manufacturing grid"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
      fail "macro $name is off the placement grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    foreach other $macros {
      set next [$other getBBox]
      if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
        fail "macro $name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }

  # Supplies
  # The buffers of global placement get their supplies from the flow's hook
  # after detailed placement, so that hook is applied here first, and the grid
  # is checked without the cells, whose pins are not on the rails yet.
  set grid_options {}
  if {$global_placement} {
    source [file join [file dirname [info script]] connect_supplies.tcl]
    set grid_options -floorplanning
  }
  set unconnected 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr unconnected
      }
    }
  }
  if {$unconnected} {
    fail "$unconnected supply pins on no net"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
      fail "check_power_grid $net: $message"
    }
  }
}

if {$failures} {
  puts "FAIL $mode: $failures checks failed"
  exit 1
}
puts "PASS $mode"
