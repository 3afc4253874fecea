# SRAM clock pins onto the register tree, then timing repair with the tree built

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Whether a leaf net reaches the port through buffers only, with no clock gate
# and an even number of inverters
proc ungated_leaf {net port} {
  set inversions 0
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return [expr {$inversions % 2 == 0}]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } else {
      return 0
    }
    if {$net eq "NULL"} {
      return 0
    }
  }
}

# Flop clock pins with their places
set flop_clocks {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend flop_clocks [list $x $y [$iterm getNet]]
}

# Each SRAM takes the leaf net of the nearest flop on the ungated clock
foreach entry $::pwg_sram_clocks {
  lassign $entry name old_net
  set inst [$block findInst $name]
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set candidates {}
  foreach flop $flop_clocks {
    lassign $flop x y net
    lappend candidates [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $net]
  }
  set leaf "NULL"
  foreach candidate [lsort -integer -index 0 $candidates] {
    set net [lindex $candidate 1]
    if {[ungated_leaf $net clk]} {
      set leaf $net
      break
    }
  }
  if {$leaf eq "NULL"} {
    error "no ungated leaf of clk found for SRAM $name"
  }
  $iterm connect $leaf
  puts "SRAM $name clock pin joins [$leaf getName], [format %.1f [expr {double([lindex $candidate 0]) / $dbu}]] um from its nearest such flop"
}

# Timing repair against the built tree. SDC_FILE is unset at this stage, so the
# constraints come by the project's own name, and the port budgets then follow
# the tree's mean arrival.
set ::clock_tree_built 1
source $::env(PWG_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
