# Core outline from the synthesized netlist at the utilization target
#
# Standard cells and macros are counted over the core, with every flop at the
# area of the scan flop that replaces it at floorplan. The core keeps 1.5:1 on
# the site and row grid, which needs 7.5 sites per row, so the row count is even.

read_db $::env(PWG_DATABASE)
set block [ord::get_db_block]
set db [ord::get_db]
set target [expr {$::env(PWG_UTILIZATION) / 100.0}]
set site_width 0.054
set row_height 0.27

proc area_um2 {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Cells and macros
set cells 0.0
set macros 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macros [expr {$macros + [area_um2 $master]}]
    continue
  }
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive flavour]} {
    set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$flavour"]
    if {$scan_master eq "NULL"} {
      error "no scan twin for [$master getName]"
    }
    set master $scan_master
    incr flops
  }
  set cells [expr {$cells + [area_um2 $master]}]
}
set total [expr {$cells + $macros}]

# Smallest even row count whose core holds the total at the target
set rows 2
while {7.5 * $rows * $site_width * $rows * $row_height * $target < $total} {
  incr rows 2
}
set sites [expr {int(7.5 * $rows)}]
set width [expr {$sites * $site_width}]
set height [expr {$rows * $row_height}]

puts [format "Standard cells %.1f um2, with %d flops at scan flop area" $cells $flops]
puts [format "Macros %.1f um2" $macros]
puts [format "Core %d sites x %d rows, %.2f x %.2f um, utilization %.2f%%" \
  $sites $rows $width $height [expr {100.0 * $total / ($width * $height)}]]
puts "PWG_CORE_SITES = $sites"
puts "PWG_CORE_ROWS = $rows"
