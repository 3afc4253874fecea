# Targets of the specification that the sign-off command does not measure

source [file join [file dirname [info script]] slow_session.tcl]

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

puts "Database $::env(PWG_DATABASE)"
puts "Parasitics $parasitics"
puts "Clocks $clocks"

# Instances by kind
# Fill and decap cells are CORE_SPACER in the kit's LEF, and taps CORE_WELLTAP.
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {double([[$block getCoreArea] area]) / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set fill_area 0.0
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  switch -- [$master getType] {
    BLOCK {
      set macro_area [expr {$macro_area + $area}]
    }
    CORE_SPACER {
      set fill_area [expr {$fill_area + $area}]
    }
    CORE_WELLTAP {
      set cell_area [expr {$cell_area + $area}]
    }
    default {
      set cell_area [expr {$cell_area + $area}]
      dict incr masters [$master getName]
    }
  }
}

# Utilization: standard cells with taps, and macros, over the core; fill and decap left out
if {$core_area <= 0.0} {
  fail "the database has no core area"
} else {
  puts [format "Utilization %.1f%%: cells and taps %.1f um2, macros %.1f um2, core %.1f um2, fill and decap %.1f um2 left out" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area $fill_area]
}

# SLVT share of standard cells, taps, fill and decap left out
# ASAP7 masters carry only a _SL suffix, so a cell counts as SLVT when its
# Liberty library is one of the SLVT ones.
set cells 0
set slvt 0
dict for {name count} $masters {
  set cell [sta::find_liberty_cell $name]
  if {$cell eq "NULL" || $cell eq ""} {
    fail "no Liberty cell for $count instances of $name"
    continue
  }
  incr cells $count
  if {[string match *SLVT* [[$cell liberty_library] name]]} {
    incr slvt $count
  }
}
if {!$cells} {
  fail "no standard cell found"
} else {
  set share [expr {100.0 * $slvt / $cells}]
  set line [format "SLVT %.1f%% of %d cells (%d SLVT), limit 35%%" $share $cells $slvt]
  if {$share > 35.0} {
    fail $line
  } else {
    puts "PASS $line"
  }
}

# Insertion delay of clk
if {![llength $insertion]} {
  fail "no flop or SRAM clock pin on clk"
} elseif {!$tree_built} {
  fail "no clock tree in the database, so the clocks are ideal and the clk insertion delay is not measured"
} else {
  lassign [lindex $insertion 0] earliest earliest_pin
  lassign [lindex $insertion end] latest latest_pin
  set line [format "clk insertion delay %.1f to %.1f ps from the clk pin over %d sinks, limit 350 ps (min at %s, max at %s; the outside driver adds %.1f ps)" \
    $earliest $latest [llength $insertion] $earliest_pin $latest_pin $port_delay]
  if {$latest > 350.0} {
    fail $line
  } else {
    puts "PASS $line"
  }
}
foreach pin $unreached_srams {
  fail "SRAM clock pin $pin is not reached by clk"
}

if {$failures} {
  puts "TARGETS FAIL"
  exit 1
}
puts "TARGETS PASS"
