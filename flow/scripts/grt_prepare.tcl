# Constants before routing

set block [ord::get_db_block]
set db [ord::get_db]

# Inverters and buffers of constants
# Hierarchical synthesis keeps module boundaries, so a constant can reach an
# inverter or buffer inside a module. Such a cell then drives its loads with
# no timing path through it, and repair never sizes it: one inverter in the
# iterate file drove 148 loads at 690 ps of slew. Each one is replaced by a
# tie cell of the value it drives, until none is left.
set tie_masters [dict create 0 [$db findMaster TIELOx1_ASAP7_75t_L] 1 [$db findMaster TIEHIx1_ASAP7_75t_L]]
set tie_pins {0 L 1 H}

proc constant_level {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set name [[[$iterm getInst] getMaster] getName]
      if {[string match TIELO* $name]} {
        return 0
      }
      if {[string match TIEHI* $name]} {
        return 1
      }
    }
  }
  return ""
}

set replaced 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(INV|BUF|HB)} $master]} {
      continue
    }
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set input_net [$input getNet]
    set level [constant_level $input_net]
    if {$level eq ""} {
      continue
    }
    if {[string match INV* $master]} {
      set level [expr {1 - $level}]
    }
    set output_net [$output getNet]
    set name [$inst getName]
    lassign [$inst getLocation] x y
    odb::dbInst_destroy $inst
    set tie [odb::dbInst_create $block [dict get $tie_masters $level] "${name}_tie"]
    [$tie findITerm [dict get $tie_pins $level]] connect $output_net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED

    # The tie that fed the removed cell goes too, once nothing else reads it
    set readers 0
    foreach iterm [$input_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr readers
      }
    }
    if {$readers == 0 && [llength [$input_net getBTerms]] == 0} {
      foreach iterm [$input_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $input_net
    }
    incr replaced
    set changed 1
  }
}
puts "Constant inverters and buffers replaced by tie cells: $replaced"

# Tie cells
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
