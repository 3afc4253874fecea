# Cells, area and flops per module from the hierarchical synthesis report

set report [open [lindex $argv 0]]
set units {}
set module ""
while {[gets $report line] >= 0} {
  if {[string match "=== design hierarchy ===*" $line]} {
    break
  }
  if {[regexp {^=== (\S+) ===} $line -> name]} {
    set module [lindex [split $name $] 0]
    dict incr units $module,instances
    foreach key {cells flops area} {
      if {![dict exists $units $module,$key]} {
        dict set units $module,$key 0
      }
    }
    continue
  }
  if {$module eq ""} {
    continue
  }
  if {[regexp {^\s+([0-9]+)\s+([0-9.eE+-]+) cells$} $line -> count area]} {
    dict incr units $module,cells $count
    dict set units $module,area [expr {[dict get $units $module,area] + $area}]
  } elseif {[regexp {^\s+([0-9]+)\s+[0-9.eE+-]+\s+(DFF|SDF)\S+$} $line -> count]} {
    dict incr units $module,flops $count
  }
}
close $report

set modules [lsort -unique [lmap key [dict keys $units] {lindex [split $key ,] 0}]]
set rows {}
foreach module $modules {
  lappend rows [list $module [dict get $units $module,instances] [dict get $units $module,cells] [dict get $units $module,flops] [dict get $units $module,area]]
}
set total_cells 0
set total_flops 0
set total_area 0.0
puts [format "%-22s %9s %8s %7s %10s" module instances cells flops area_um2]
foreach row [lsort -integer -decreasing -index 2 $rows] {
  lassign $row module instances cells flops area
  puts [format "%-22s %9d %8d %7d %10.1f" $module $instances $cells $flops $area]
  incr total_cells $cells
  incr total_flops $flops
  set total_area [expr {$total_area + $area}]
}
puts [format "%-22s %9s %8d %7d %10.1f" total "" $total_cells $total_flops $total_area]
