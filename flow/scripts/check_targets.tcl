# Floorplan and scan targets, checked on a placed database and the flow settings

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}
proc note {message} {
  puts "NOTE $message"
}

if {[catch {read_db $::env(PWG_DATABASE)} message]} {
  fail "database not read: $message"
  exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Flow settings, as written in the configuration
set settings {}
set config [open $::env(PWG_CONFIG)]
while {[gets $config line] >= 0} {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

set core [$block getCoreArea]
set die [$block getDieArea]

# Outline
set die_ratio [expr {double([$die dx]) / [$die dy]}]
if {abs($die_ratio - 1.5) > 1e-6} {
  fail "die is [format %.4f $die_ratio]:1, not 1.5:1"
}

# Utilization, counting cells, taps and macros over the core, without the
# filler and decap cells of a routed database
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / [$core area]}]
note "utilization [format %.1f $utilization]%"

# Outline at RTL freeze
# The 54% start is measured on the synthesized netlist when the RTL freezes,
# and the core stays at that outline. Placement then differs from 54% by the
# constant logic taken out at floorplan and by what repair adds.
set site [[lindex [$block getRows] 0] getSite]
set core_sites [expr {[$core dx] / [$site getWidth]}]
set core_rows [expr {[$core dy] / [$site getHeight]}]
if {[dict get $settings PWG_RTL_FROZEN] == 1} {
  set frozen_sites [dict get $settings PWG_CORE_SITES]
  set frozen_rows [dict get $settings PWG_CORE_ROWS]
  if {$core_sites != $frozen_sites || $core_rows != $frozen_rows} {
    fail "core is $core_sites sites by $core_rows rows, not the frozen outline of $frozen_sites by $frozen_rows"
  }
}

# Banks: position and orientation
set orientations {0 MY 1 R0 2 MY 3 R0 4 R180 5 MX 6 R180 7 MX}
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq [dict get $settings PWG_SRAM] && [regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> index]} {
    dict set banks $index $inst
  }
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  fail "banks found: [lsort -integer [dict keys $banks]], expected 0 to 7"
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
dict for {index inst} $banks {
  set box [$inst getBBox]
  set name "bank $index"
  if {[$inst getOrient] ne [dict get $orientations $index]} {
    fail "$name is [$inst getOrient], expected [dict get $orientations $index]"
  }
  # Up to seven rows lower, to put the pins on the M4 tracks
  if {$index < 4 && [$core yMax] - [$box yMax] >= 8 * $row_height} {
    fail "$name is not flush with the core's north edge"
  }
  set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
  lassign [$m4_grid getGridPatternY 0] track_origin track_count track_step
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {($y - $track_origin) % $track_step != 0} {
        fail "$name pin [[$iterm getMTerm] getName] is off the M4 tracks"
        break
      }
    }
  }
  if {$index >= 4 && [$box yMin] != [$core yMin]} {
    fail "$name is not flush with the core's south edge"
  }
}
foreach {row first last} {north 0 3 south 4 7} {
  if {![dict exists $banks $first] || ![dict exists $banks $last]} {
    continue
  }
  set row_centre [expr {([[[dict get $banks $first] getBBox] xMin] + [[[dict get $banks $last] getBBox] xMax]) / 2.0}]
  set core_centre [expr {([$core xMin] + [$core xMax]) / 2.0}]
  if {abs($row_centre - $core_centre) > $dbu} {
    fail "the $row SRAM row is [format %.2f [um [expr {$row_centre - $core_centre}]]] um off the core's centre"
  }
}
foreach {left right} {0 1 2 3 4 5 6 7} {
  if {![dict exists $banks $left] || ![dict exists $banks $right]} {
    continue
  }
  set gap [um [expr {[[[dict get $banks $right] getBBox] xMin] - [[[dict get $banks $left] getBBox] xMax]}]]
  if {abs($gap - 10.0) > 0.06} {
    fail "channel between banks $left and $right is [format %.3f $gap] um, not 10"
  }
}

# Keep-outs: a partial blockage in every pin channel, and no cell in a macro's halo
set halo [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
foreach {left right} {0 1 2 3 4 5 6 7} {
  if {![dict exists $banks $left] || ![dict exists $banks $right]} {
    continue
  }
  set x1 [[[dict get $banks $left] getBBox] xMax]
  set x2 [[[dict get $banks $right] getBBox] xMin]
  set y [[[dict get $banks $left] getBBox] yMin]
  set found 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] == $x1 && [$box xMax] == $x2 && [$box yMin] == $y && [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
      set found 1
    }
  }
  if {!$found} {
    fail "no partial blockage in the channel of banks $left and $right"
  }
}
# Global placement does not keep cells out of the halos, and the legalizer
# does only because the rows stop short of them. On that database the rows
# are checked in place of the cells.
set global_placement [expr {[info exists ::env(PWG_PLACEMENT)] && $::env(PWG_PLACEMENT) eq "global"}]
set intruders 0
set objects [expr {$global_placement ? [$block getRows] : [$block getInsts]}]
foreach object $objects {
  if {!$global_placement && ([[$object getMaster] isBlock] || [$object getPlacementStatus] eq "NONE")} {
    continue
  }
  set box [$object getBBox]
  dict for {index bank} $banks {
    set keep [$bank getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
    }
  }
}
if {$intruders} {
  fail "$intruders [expr {$global_placement ? "rows" : "cells"}] inside a macro's halo"
}

# Pins by interface and edge
set west_edge [$die xMin]
set east_edge [$die xMax]
set north_edge [$die yMax]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
proc pin_side {bterm} {
  set side {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] == $::west_edge} {
        lappend side [list west $layer [$box yMin]]
      } elseif {[$box xMax] == $::east_edge} {
        lappend side [list east $layer [$box yMin]]
      } elseif {[$box yMax] == $::north_edge} {
        lappend side [list north $layer [$box xMin]]
      } else {
        lappend side [list inside $layer 0]
      }
    }
  }
  return $side
}
set expected {
  snapshot_* {west {M4 M6} north}
  type2_* {west {M4 M6} south}
  weight_* {east {M4 M6} any}
  cfg_* {north {M5 M7} any}
  clk {north {M5 M7} any}
  rst_n {north {M5 M7} any}
  scan_* {north {M5 M7} any}
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set rule ""
  foreach {pattern wanted} $expected {
    if {[string match $pattern $name]} {
      set rule $wanted
      break
    }
  }
  if {$rule eq ""} {
    fail "port $name has no edge in the plan"
    continue
  }
  lassign $rule side layers half
  set shapes [pin_side $bterm]
  if {![llength $shapes]} {
    fail "port $name has no pin"
  }
  foreach shape $shapes {
    lassign $shape found layer position
    if {$found ne $side || $layer ni $layers} {
      fail "port $name is on the $found edge on $layer, expected $side on $layers"
    } elseif {$half eq "north" && $position < $middle || $half eq "south" && $position > $middle} {
      fail "port $name is not in the $half half of the $side edge"
    }
  }
}
if {[dict exists $banks 1] && [dict exists $banks 2]} {
  set clock_x [lindex [pin_side [$block findBTerm clk]] 0 2]
  if {$clock_x < [[[dict get $banks 1] getBBox] xMax] || $clock_x > [[[dict get $banks 2] getBBox] xMin]} {
    fail "clk is not between the two north SRAM pairs"
  }
}

# Routing layers
if {[dict get $settings MAX_ROUTING_LAYER] ne "M7"} {
  fail "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], not M7"
}
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    fail "no $net pin"
    continue
  }
  set layers {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  if {[lsort -unique $layers] ne {M9}} {
    fail "$net pins on [lsort -unique $layers], not only on M9"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach shape [pin_side $bterm] {
    if {[lindex $shape 1] ni {M4 M5 M6 M7}} {
      fail "port [$bterm getName] has a pin on [lindex $shape 1]"
    }
  }
}

# Scan chains
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return none
    }
  }
  return none
}
# Scan inputs and the scan output port that a net reaches through repeaters
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_repeater $inst]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [$inst getName]
      }
    }
  }
  return $found
}

set scan_flops {}
set open_inputs 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    fail "register [$inst getName] ($master) is not a scan flop"
  }
  if {[string match SDFH* $master]} {
    dict set scan_flops [$inst getName] $inst
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
      incr open_inputs
    }
  }
}

# First stages of the synchronizers
# The database is flat, so a synchronizer is known by the path of its first
# register, stage1.
set synchronizers {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)/stage1[^/]*$} [$inst getName] -> path]} {
    lappend synchronizers [string map {/ . \\ {}} $path]
  }
}
if {![llength $synchronizers]} {
  fail "no synchronizer found by its stage1 register"
}
proc dotted_parent {name} {
  return [string map {/ . \\ {}} [join [lrange [split $name /] 0 end-1] /]]
}
# A synchronizer flop that no other flop of its synchronizer feeds
proc is_first_stage {inst} {
  set parent [dotted_parent [$inst getName]]
  if {$parent ni $::synchronizers} {
    return 0
  }
  set pending [list [[$inst findITerm D] getNet]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set source [$driver getInst]
    if {![is_repeater $source] && [dotted_parent [$source getName]] ne $parent} {
      continue
    }
    if {[string match SDFH* [[$source getMaster] getName]]} {
      return 0
    }
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pending [$iterm getNet]
      }
    }
  }
  return 1
}

if {$open_inputs == [dict size $scan_flops]} {
  note "scan chains not stitched yet"
} elseif {$open_inputs} {
  fail "$open_inputs scan flops with an open scan input"
} else {
  set on_chain {}
  for {set k 0} {$k < 8} {incr k} {
    set wanted [expr {$k == 7 ? "cfg_clk" : "clk"}]
    set net [[$block findBTerm "scan_in\[$k\]"] getNet]
    set length 0
    set last ""
    while 1 {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        fail "chain $k splits or ends after [llength $loads] at position $length: [lrange $loads 0 3]"
        break
      }
      set next [lindex $loads 0]
      if {$next eq "scan_out\[$k\]"} {
        break
      }
      if {![dict exists $scan_flops $next]} {
        fail "chain $k reaches $next"
        break
      }
      if {[dict exists $on_chain $next]} {
        fail "flop $next is on chains [dict get $on_chain $next] and $k"
        break
      }
      dict set on_chain $next $k
      set inst [dict get $scan_flops $next]
      set clock [clock_port [$inst findITerm CLK]]
      if {$clock ne $wanted} {
        fail "flop $next on chain $k is clocked by $clock, not $wanted"
      }
      set last $inst
      set net [[$inst findITerm QN] getNet]
      incr length
    }
    set lengths($k) $length
    if {$last ne "" && [is_first_stage $last]} {
      fail "chain $k ends on the synchronizer first stage [$last getName]"
    }
  }
  set missing [expr {[dict size $scan_flops] - [dict size $on_chain]}]
  if {$missing} {
    fail "$missing scan flops on no chain"
  }
  set core_lengths [lmap k {0 1 2 3 4 5 6} {set lengths($k)}]
  if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
    fail "clk chains are unbalanced: $core_lengths"
  }
  note "chains of [join [lmap k {0 1 2 3 4 5 6 7} {set lengths($k)}] {, }] flops"
}

if {$failures} {
  puts "FAIL $failures targets missed"
  exit 1
}
puts "PASS floorplan and scan targets"
