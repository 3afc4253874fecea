# Functional-mode timing session at SS, with the insertion delay of clk

read_db $::env(PWG_DATABASE)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env(PWG_SLOW_LIBS) {
  read_liberty $library
}
set block [ord::get_db_block]

# Clock tree repeaters, walked from the clk port through repeaters and clock gates
set tree_repeaters 0
set pending {}
set clock_net [[$block findBTerm clk] getNet]
if {$clock_net ne "NULL"} {
  lappend pending $clock_net
}
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV|CKINV|ICG)} $master]} {
      continue
    }
    if {![string match ICG* $master]} {
      incr tree_repeaters
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
set tree_built [expr {$tree_repeaters > 0}]

# Parasitics
if {[info exists ::env(PWG_SPEF)] && $::env(PWG_SPEF) ne ""} {
  read_spef $::env(PWG_SPEF)
  set parasitics "extracted, from [file tail $::env(PWG_SPEF)]"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  # Clock wires are estimated on M5, as in the tree builder's own session.
  set_wire_rc -clock -layer M5
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "estimated from global routing, no SPEF given"
  } else {
    estimate_parasitics -placement
    set parasitics "estimated from placement, no SPEF given"
  }
}

# Constraints
# The SDC moves the port budgets onto the built tree's mean arrival when
# clock_tree_built is set, as in the flow after the tree.
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $::env(PWG_CONSTRAINTS)/pwg_func.sdc
if {$tree_built} {
  set_propagated_clock [all_clocks]
  set clocks "propagated, $tree_repeaters repeaters in the clk tree"
} else {
  set clocks "ideal, no repeater on clk, so no clock tree"
}
set worst_setup [sta::worst_slack -max]

# Insertion delay of clk at every flop and SRAM clock pin
# Each sink takes the latest arrival of the rising edge, late derate included,
# counted from the block's clk pin. The SDC's driving cell outside the pin
# delays the first loads of the port's net, and that delay is taken off and
# reported on its own.
set port_delay ""
set port_net [[[ord::get_db_block] findBTerm clk] getNet]
foreach iterm [$port_net getITerms] {
  set arrival [get_property [get_pins [$iterm getName]] arrival_max_rise]
  if {$port_delay eq "" || $arrival < $port_delay} {
    set port_delay $arrival
  }
}
if {$port_delay eq ""} {
  set port_delay 0.0
}
set insertion {}
foreach pin [all_registers -clock clk -clock_pins] {
  lappend insertion [list [expr {[get_property $pin arrival_max_rise] - $port_delay}] [get_full_name $pin]]
}
set insertion [lsort -real -index 0 $insertion]

# SRAM clock pins that clk does not reach
set sinks [lmap sink $insertion {lindex $sink 1}]
set unreached_srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name "[sta::get_full_name [sta::find_instance [$inst getName]]]/clk"
  if {$name ni $sinks} {
    lappend unreached_srams $name
  }
}
