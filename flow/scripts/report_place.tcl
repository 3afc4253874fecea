# Placement report at the slow corner in functional mode

read_db $::env(PWG_DATABASE)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env(PWG_SLOW_LIBS) {
  read_liberty $library
}
read_sdc $::env(PWG_CONSTRAINTS)/pwg_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(PWG_REPORT) w]

# Timing
puts $report "Setup at SS, functional mode, placement parasitics"
puts $report "  WNS [format %.1f [sta::worst_slack -max]] ps"
puts $report "  TNS [format %.1f [sta::total_negative_slack -max]] ps"
puts $report "  failing endpoints [sta::endpoint_violation_count max]"

# Area and utilization, counting cells, taps and macros over the core
set core_area [expr {double([[$block getCoreArea] area]) / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
set units {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  set unit [lindex [split [$inst getName] /] 0]
  if {![string match u_* $unit] && ![string match gen_* $unit]} {
    set unit top
  }
  dict incr units $unit
}
puts $report "Utilization [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]%"
puts $report "  core [format %.1f $core_area] um2, cells [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2"
puts $report "Cells $cells, SLVT [format %.1f [expr {100.0 * $slvt / max($cells, 1)}]]%"
puts $report "Cells by unit"
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
  puts $report "  $unit $count"
}
close $report

# Worst paths
set paths [file rootname $::env(PWG_REPORT)]_paths.txt
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $paths
report_checks -path_delay max -group_path_count 20 -format end >> $paths

# Picture
gui::show "source [file join [file dirname [info script]] picture.tcl]" false
