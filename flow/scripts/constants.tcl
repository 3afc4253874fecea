# Constants through gates

set block [ord::get_db_block]
set db [ord::get_db]

# Gates of constants
# Hierarchical synthesis keeps module boundaries, so a constant can reach a
# gate inside a module whose output it fixes. Such a gate then drives its
# loads with no timing path through it, so repair never sizes it, and a gate
# of this kind can drive over a hundred loads. Every single-output gate whose Liberty
# function is constant for all values of its free inputs is replaced by a tie
# cell of that value, until none is left.
set tie_masters [dict create 0 [$db findMaster TIELOx1_ASAP7_75t_L] 1 [$db findMaster TIEHIx1_ASAP7_75t_L]]
set tie_pins {0 L 1 H}

proc gate_function {master_name} {
  global gate_functions
  if {[info exists gate_functions($master_name)]} {
    return $gate_functions($master_name)
  }
  set result {}
  set lib_cell [lindex [get_lib_cells -quiet */$master_name] 0]
  if {$lib_cell ne ""} {
    set inputs {}
    set outputs {}
    set iterator [$lib_cell liberty_port_iterator]
    while {[$iterator has_next]} {
      set port [$iterator next]
      switch [sta::liberty_port_direction $port] {
        input {
          lappend inputs [$port bus_name]
        }
        output {
          lappend outputs [$port bus_name] [$port function]
        }
      }
    }
    $iterator finish

    # Flops, clock gates and multi-output cells are left alone
    lassign $outputs output function
    if {[llength $outputs] == 2 && [llength $inputs] > 0 && $function ne ""} {
      set names [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]
      set known 1
      foreach name $names {
        if {[lsearch -exact $inputs $name] < 0} {
          set known 0
        }
      }
      if {$known} {
        set result [list $output $inputs [string map {* && + ||} $function]]
      }
    }
  }
  set gate_functions($master_name) $result
  return $result
}

# The output level if it is the same for every value of the free inputs
proc fixed_level {expression levels} {
  set free {}
  dict for {input level} $levels {
    if {$level eq ""} {
      lappend free $input
    }
  }
  set seen {}
  for {set code 0} {$code < (1 << [llength $free])} {incr code} {
    set values $levels
    set bit 0
    foreach input $free {
      dict set values $input [expr {($code >> $bit) & 1}]
      incr bit
    }
    set text $expression
    dict for {input level} $values {
      regsub -all "\\m${input}\\M" $text $level text
    }
    dict set seen [expr $text] 1
    if {[dict size $seen] > 1} {
      return ""
    }
  }
  return [lindex [dict keys $seen] 0]
}

# The given objects once each, in the order first given. A handle's text is
# its address, so sorting handles (lsort -unique) would order the removals
# below by where the objects happen to lie in memory, and two runs of one
# netlist would number their new objects differently.
proc unique_objects {objects} {
  set seen [dict create]
  foreach object $objects {
    dict set seen $object 1
  }
  return [dict keys $seen]
}

set constant_nets [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach {prefix level pin} {TIELO 0 L TIEHI 1 H} {
    if {[string match ${prefix}* $master]} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        dict set constant_nets [$net getName] $level
      }
    }
  }
}

set replaced 0
set orphans 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    set function [gate_function [[$inst getMaster] getName]]
    if {$function eq ""} {
      continue
    }
    lassign $function output inputs expression
    set output_iterm [$inst findITerm $output]
    if {$output_iterm eq "NULL" || [$output_iterm getNet] eq "NULL"} {
      continue
    }
    set levels [dict create]
    set input_nets {}
    set constant_inputs 0
    foreach input $inputs {
      set iterm [$inst findITerm $input]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        set constant_inputs -1
        break
      }
      set net [$iterm getNet]
      lappend input_nets $net
      if {[dict exists $constant_nets [$net getName]]} {
        dict set levels $input [dict get $constant_nets [$net getName]]
        incr constant_inputs
      } else {
        dict set levels $input ""
      }
    }
    if {$constant_inputs <= 0} {
      continue
    }
    set level [fixed_level $expression $levels]
    if {$level eq ""} {
      continue
    }

    set output_net [$output_iterm getNet]
    set name [$inst getName]
    set placed [$inst isPlaced]
    lassign [$inst getLocation] x y
    odb::dbInst_destroy $inst
    set tie [odb::dbInst_create $block [dict get $tie_masters $level] "${name}_tie"]
    [$tie findITerm [dict get $tie_pins $level]] connect $output_net
    if {$placed} {
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
    }
    dict set constant_nets [$output_net getName] $level

    # Inputs that nothing reads any more: a tie goes with its net, and other
    # drivers are counted
    foreach net [unique_objects $input_nets] {
      set readers [llength [$net getBTerms]]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr readers
        }
      }
      if {$readers > 0} {
        continue
      }
      if {[dict exists $constant_nets [$net getName]]} {
        dict unset constant_nets [$net getName]
        foreach iterm [$net getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $net
      } else {
        incr orphans
      }
    }
    incr replaced
    set changed 1
  }
}
puts "Constant gates replaced by tie cells: $replaced"

# Logic left without a load
# A gate whose only reader became a tie cell no longer serves the function,
# nor may the gates that feed only it, so they are removed in turn.
set removed 0
set changed [expr {$orphans > 0}]
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    set function [gate_function [[$inst getMaster] getName]]
    if {$function eq ""} {
      continue
    }
    set output_iterm [$inst findITerm [lindex $function 0]]
    set output_net [$output_iterm getNet]
    if {$output_net ne "NULL"} {
      if {[llength [$output_net getBTerms]] > 0} {
        continue
      }
      set readers 0
      foreach iterm [$output_net getITerms] {
        if {[$iterm isInputSignal]} {
          incr readers
        }
      }
      if {$readers > 0} {
        continue
      }
    }
    set input_nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend input_nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    if {$output_net ne "NULL"} {
      odb::dbNet_destroy $output_net
    }
    foreach net [unique_objects $input_nets] {
      if {![dict exists $constant_nets [$net getName]]} {
        continue
      }
      set readers [llength [$net getBTerms]]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr readers
        }
      }
      if {$readers == 0} {
        dict unset constant_nets [$net getName]
        foreach iterm [$net getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $net
      }
    }
    incr removed
    set changed 1
  }
}
puts "Gates without a load removed: $removed"

