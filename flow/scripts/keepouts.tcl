# Keep-outs around the covariance banks

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PWG_SRAM)} {
    set box [$inst getBBox]
    lappend banks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Pin channels
# The placer fills the channel between a pair's pin edges with any logic, and
# routing then overflows at its mouth. A partial blockage leaves room for the
# bank registers and the hold buffers on the SRAM inputs, and little more.
set channel_density 50
foreach row [lsort -unique -integer [lmap bank $banks {lindex $bank 1}]] {
  set row_banks [lsort -integer -index 0 [lsearch -all -inline -index 1 -integer $banks $row]]
  foreach {left right} $row_banks {
    set x1 [expr {double([lindex $left 2]) / $dbu}]
    set x2 [expr {double([lindex $right 0]) / $dbu}]
    set y1 [expr {double([lindex $left 1]) / $dbu}]
    set y2 [expr {double([lindex $left 3]) / $dbu}]
    create_blockage -region [list $x1 $y1 $x2 $y2] -max_density $channel_density
    utl::info FLW 930 "Channel blockage ($x1 $y1) to ($x2 $y2) at $channel_density%"
  }
}
