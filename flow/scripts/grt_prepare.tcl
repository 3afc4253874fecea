# Tie cells before routing
# Timing-driven global placement leaves some tie cells shared, up to 261 loads
# on one cell for the Booth rows' constant inputs, and such a net breaks the
# Liberty slew limit by over a nanosecond. Each load gets its own tie cell
# again, as after synthesis.
foreach {cell_name port_name} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cell $cell_name] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell_name/$port_name
}
detailed_placement
check_placement
