# Constants before routing

source [file join [file dirname [info script]] constants.tcl]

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

# Gated clock nets without the tree's spacing rule
# In the third route, 11 of the 15 violations that detailed routing could not
# clear lay on double-spaced root nets below clock-gate copies, which sit
# close together. Every net below a clock gate takes the default rule, and
# the trees above the gates keep theirs.
set block [ord::get_db_block]
set pending {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend pending $net
    }
  }
}
set released 0
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr released
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
puts "Gated clock nets released from the spacing rule: $released"

# Routing room on the lower layers
# The platform takes a quarter of every layer. Taking more of M2 and M3 moves
# wires up to M5 to M7, which are otherwise nearly empty, and leaves M2 to pin
# access, where end-of-line spacing errors gather. It is set here, after
# placement, so that the placer's routability model keeps the platform's
# figure.
set_global_routing_layer_adjustment M2 0.60
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
