# Covariance bank placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set site_width 0.054
set row_height 0.27

# Banks in order of the index in their instance name
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(PWG_SRAM)} {
    continue
  }
  if {![regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> index]} {
    utl::error FLW 910 "No bank index in the name of [$inst getName]."
  }
  lappend banks [list $index $inst]
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != 8 || [lsort -unique -integer [lmap bank $banks {lindex $bank 0}]] ne {0 1 2 3 4 5 6 7}} {
  utl::error FLW 911 "Expected banks 0 to 7 of $::env(PWG_SRAM), found [llength $banks]."
}

# Row geometry
# Each pair faces its pins into a 10 um channel for the bank registers and
# their hold buffers. The two pairs of a row are centred on the core, and the
# gap between them, behind the macros, is where the clock pin enters.
set master [[lindex $banks 0 1] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]
set channel 10.0
set pair_gap 9.12
set pair_width [expr {2 * $macro_width + $channel}]
set row_width [expr {2 * $pair_width + $pair_gap}]
set row_start [expr {$core_x + ($core_width - $row_width) / 2.0}]

# The north row sits flush with the core's north edge, as far as the row grid allows
set north_y [expr {$core_y + floor(($core_height - $macro_height) / $row_height) * $row_height}]
set south_y $core_y

# Banks 0 to 3 go north and 4 to 7 south, west to east. The left macro of a
# pair is mirrored so that its pins face the channel, and the south row is
# flipped so that the read data, at the low end of the pin edge, faces the middle.
set slots {}
foreach {row y left right} [list north $north_y MY R0 south $south_y R180 MX] {
  foreach pair {0 1} {
    set x [expr {$row_start + $pair * ($pair_width + $pair_gap)}]
    lappend slots [list $x $y $left]
    lappend slots [list [expr {$x + $macro_width + $channel}] $y $right]
  }
}

# Distance in database units of a macro's first signal pin above the M4
# track below it
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] track_origin track_count track_step
proc pin_track_offset {inst origin step} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      return [expr {($y - $origin) % $step}]
    }
  }
  return 0
}

# The router reaches the macro's M4 pins only on the M4 tracks, whose pitch
# does not divide the row height. A row whose pins fall between tracks moves
# down by whole placement rows until they lie on them, at most seven.
set row_dbu [expr {round($row_height * $dbu)}]
foreach bank $banks slot $slots {
  lassign $bank index inst
  lassign $slot x y orientation
  set x [expr {$core_x + round(($x - $core_x) / $site_width) * $site_width}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  set offset [pin_track_offset $inst $track_origin $track_step]
  set rows_down 0
  while {($offset - $rows_down * $row_dbu) % $track_step != 0} {
    incr rows_down
    if {$rows_down > 7} {
      utl::error FLW 913 "No row puts the pins of [$inst getName] on the M4 tracks."
    }
  }
  set y [expr {$y - $rows_down * $row_height}]
  lassign [$inst getLocation] x_dbu y_dbu
  $inst setPlacementStatus PLACED
  $inst setLocation $x_dbu [expr {$y_dbu - $rows_down * $row_dbu}]
  $inst setPlacementStatus FIRM
  utl::info FLW 912 "Bank $index [$inst getName] at ([format %.3f $x], [format %.3f $y]) [$inst getOrient], $rows_down rows below its slot"
}
