# SLVT recovery
#
# Timing repair swaps cells to SLVT freely, and at most 35% of the cells may
# be SLVT. After each repair, SLVT cells off the critical paths go back to
# their LVT twins, which have the same footprint, so nothing moves. The cells
# with the most setup slack go first, and none with less than the margin.
# Clock buffers keep SLVT, because the insertion cap needs it.

proc pwg_recover_slvt {target_percent margin_ps} {
  set db [ord::get_db]
  set cells 0
  set slvt 0
  set candidates {}
  foreach cell [get_cells -hierarchical *] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    incr cells
    if {![string match *_SL $name]} {
      continue
    }
    incr slvt
    set slack ""
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        set slack ""
        break
      }
      set pin_slack [get_property $pin slack_max]
      if {$slack eq "" || $pin_slack < $slack} {
        set slack $pin_slack
      }
    }
    if {$slack ne "" && $slack >= $margin_ps} {
      lappend candidates [list $slack $inst]
    }
  }

  set excess [expr {$slvt - int($cells * $target_percent / 100.0)}]
  set swapped 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    if {$swapped >= $excess} {
      break
    }
    set inst [lindex $candidate 1]
    set twin [$db findMaster [regsub {_SL$} [[$inst getMaster] getName] _L]]
    if {$twin eq "NULL"} {
      continue
    }
    $inst swapMaster $twin
    incr swapped
  }
  set share [expr {100.0 * ($slvt - $swapped) / $cells}]
  puts [format "SLVT recovery: %d of %d cells were SLVT, %d swapped to LVT, share now %.2f%%" \
    $slvt $cells $swapped $share]
}
