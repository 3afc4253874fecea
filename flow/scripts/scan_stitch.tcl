# Scan chain stitching by placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains 7
set column_width 3.0

# Port or driver that a clock pin's net comes from, through clock gates and buffers
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return "[$inst getName] ($master)"
    }
  }
  return "none"
}

# Whether another flop of the same synchronizer feeds a flop's D input.
# The walk stays inside the synchronizer, except through repeaters.
proc fed_by_stage {inst parent} {
  set pending [list [[$inst findITerm D] getNet]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      continue
    }
    set master [[$driver getMaster] getName]
    set repeater [regexp {^(BUF|INV|HB)} $master]
    if {!$repeater && [dotted_parent [$driver getName]] ne $parent} {
      continue
    }
    if {[string match SDFH* $master]} {
      return 1
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pending [$iterm getNet]
      }
    }
  }
  return 0
}

# Instance path in the dotted form of those module names
proc dotted_parent {name} {
  set parent [join [lrange [split $name /] 0 end-1] /]
  return [string map {/ . \\ {}} $parent]
}

# Synchronizer instances
# The database is flat, so a synchronizer is known by the path of its first
# register, stage1.
set synchronizers {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)/stage1[^/]*$} [$inst getName] -> path]} {
    lappend synchronizers [string map {/ . \\ {}} $path]
  }
}
if {![llength $synchronizers]} {
  utl::error FLW 946 "No synchronizer found by its stage1 register."
}

# Clock gate that drives a flop's clock pin, empty for an ungated flop
proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        return [[$iterm getInst] getName]
      }
    }
  }
  return ""
}

# Scan flops by clock
set flops [dict create clk {} cfg_clk {}]
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {![dict exists $flops $clock]} {
    utl::error FLW 940 "Scan flop [$inst getName] is clocked from $clock."
  }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list [$inst getName] $x $y [clock_gate $inst]]

  set parent [dotted_parent [$inst getName]]
  if {$parent in $synchronizers && ![fed_by_stage $inst $parent]} {
    lappend first_stages [$inst getName]
  }
}
utl::info FLW 941 "[llength $synchronizers] synchronizers, [llength $first_stages] first stages."

# Snake order through a set of flops, in columns of about column_width
proc snake {flops width} {
  set flops [lsort -integer -index 1 $flops]
  set x_min [lindex $flops 0 1]
  set x_max [lindex $flops end 1]
  set columns [expr {max(2, 2 * int(ceil(($x_max - $x_min) / (2.0 * $width))))}]
  set count [llength $flops]
  set ordered {}
  for {set c 0} {$c < $columns} {incr c} {
    set first [expr {$c * $count / $columns}]
    set last [expr {($c + 1) * $count / $columns - 1}]
    set column [lsort -integer -index 2 [lrange $flops $first $last]]
    if {$c % 2 == 0} {
      set column [lreverse $column]
    }
    lappend ordered {*}[lmap flop $column {lindex $flop 0}]
  }
  return $ordered
}

# A chain must not end on a synchronizer's first stage, whose output would then reach a port
proc move_first_stage_off_end {chain first_stages} {
  set last [expr {[llength $chain] - 1}]
  set i $last
  while {$i >= 0 && [lindex $chain $i] in $first_stages} {
    incr i -1
  }
  if {$i < 0} {
    utl::error FLW 942 "A chain holds only synchronizer first stages."
  }
  if {$i != $last} {
    set swap [lindex $chain $i]
    lset chain $i [lindex $chain $last]
    lset chain $last $swap
  }
  return $chain
}

# Snake order through each clock gate's flops in turn, gates from west to east
proc snake_by_gate {flops width} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [lindex $flop 3] $flop
  }
  set starts {}
  dict for {gate members} $groups {
    set sum 0
    foreach flop $members {
      incr sum [lindex $flop 1]
    }
    lappend starts [list $gate [expr {$sum / [llength $members]}]]
  }
  set ordered {}
  foreach start [lsort -integer -index 1 $starts] {
    lappend ordered {*}[snake [dict get $groups [lindex $start 0]] $width]
  }
  return $ordered
}

# Chain order
# Chains 0 to 6 share the clk flops in equal lengths and chain 7 takes the
# cfg_clk flops. Each clk chain covers one vertical stripe of the core and
# snakes through it in columns 3 um wide, so that each hop is short. Within a
# stripe the flops of one clock gate follow each other, because the tree
# leaves gated and ungated branches far apart in insertion delay, and a chain
# that crosses between them needs hold buffers on its scan inputs.
set chains {}
set core_flops [lsort -integer -index 1 [dict get $flops clk]]
set count [llength $core_flops]
for {set k 0} {$k < $core_chains} {incr k} {
  set stripe [lrange $core_flops [expr {$k * $count / $core_chains}] [expr {($k + 1) * $count / $core_chains - 1}]]
  lappend chains [move_first_stage_off_end [snake_by_gate $stripe [expr {$column_width * $dbu}]] $first_stages]
}
lappend chains [move_first_stage_off_end [snake_by_gate [dict get $flops cfg_clk] [expr {$column_width * $dbu}]] $first_stages]

# Port pin or port buffer input that carries an output port's value
proc output_load {bterm} {
  set load $bterm
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return $load
    }
    set load [[$driver getInst] findITerm A]
    set net [$load getNet]
  }
  return $load
}

# Place a new cell at a point, pulled into the core
proc place_at {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc pin_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan ports
# The RTL leaves the scan inputs unread and ties the scan outputs low, so the
# flow's port buffering skips them. Each scan port gets its own buffer next to
# its pin here, like every other port.
set ::pwg_port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# Net that an input port drives, through its port buffer
proc input_net {bterm} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
      return [[$buffer findITerm Y] getNet]
    }
  }
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $::pwg_port_buffer "${name}_port_buffer"]
  set buffered [odb::dbNet_create $block "${name}_buffered"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  place_at $buffer {*}[pin_centre $bterm]
  return $buffered
}

# Stitch
set order [open $::env(PWG_SCAN_CHAINS) w]
puts $order "# chain position instance"
set k 0
foreach chain $chains {
  set previous [input_net [$block findBTerm "scan_in\[$k\]"]]
  set position 0
  foreach name $chain {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "${name}_scan"]
      [$inst findITerm QN] connect $previous
    }
    puts $order "$k $position $name"
    incr position
  }

  # The RTL ties the scan output low; the chain's last flop takes over from the tie
  set port [$block findBTerm "scan_out\[$k\]"]
  set load [output_load $port]
  set tied [$load getNet]
  $load disconnect
  if {$load eq $port} {
    set buffer [odb::dbInst_create $block $::pwg_port_buffer "scan_out${k}_port_buffer"]
    set driven [odb::dbNet_create $block "scan_out${k}_port"]
    $port connect $driven
    [$buffer findITerm Y] connect $driven
    set load [$buffer findITerm A]
    place_at $buffer {*}[pin_centre $port]
  }
  $load connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set rest [$tied getITerms]
    set tie [[lindex $rest 0] getInst]
    if {[llength $rest] == 1 && [string match TIELO* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tied
    }
  }
  utl::info FLW 944 "Chain $k: [llength $chain] flops, last [lindex $chain end]"
  incr k
}
close $order

# Scan-enable tree
# The tree follows the chains: runs of consecutive flops of a chain, which
# lie close together and share their clock gate, hang on a leaf buffer, eight
# leaves on a branch buffer, and a chain's branches on its own trunk buffer.
# Leaving it to repair put 69 SE pins on one BUFx10 over 25 um, whose wire
# resistance was estimated low, and 34 of them missed the slew limit at
# sign-off. Leaves of 24 pins keep the slew at a fifth of the limit.
# ORFS sources this script inside a procedure, so the tree's settings are global.
set ::pwg_leaf_size 24
set ::pwg_branch_size 8
set ::pwg_leaf_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set ::pwg_branch_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set trunk_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set ::pwg_scan_enable [input_net [$block findBTerm scan_en]]
set scan_enable $::pwg_scan_enable

# Timing-driven global placement has buffered scan_en already. Its buffers go,
# and every SE pin and clock-gate test enable returns to the root net.
set pending [list $scan_enable]
set emptied {}
set removed 0
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      if {$net ne $scan_enable} {
        $iterm disconnect
        $iterm connect $scan_enable
      }
      continue
    }
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    incr removed
    if {$output ne "NULL"} {
      lappend pending $output
      lappend emptied $output
    }
  }
}
# Each removed buffer's output net, once, in the order of the walk. Sorting
# the handles would order them by address, which differs from run to run.
foreach net $emptied {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
utl::info FLW 947 "Scan enable: $removed buffers of global placement removed."

# Buffer at the centre of its loads, which move from the root to its output.
# The buffer and its net must not share a name, because a Verilog module
# holds instances and nets in one name space.
proc drive_group {name master iterms root} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master "${name}_buffer"]
  set net [odb::dbNet_create $block $name]
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $root
  place_at $buffer [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
  return [$buffer findITerm A]
}

# Leaves and branches over an ordered list of pins; returns the branch inputs
proc build_branches {prefix pins} {
  set leaf_inputs {}
  for {set i 0} {$i < [llength $pins]} {incr i $::pwg_leaf_size} {
    lappend leaf_inputs [drive_group "scan_en_leaf_${prefix}_$::pwg_leaves" $::pwg_leaf_buffer \
      [lrange $pins $i [expr {$i + $::pwg_leaf_size - 1}]] $::pwg_scan_enable]
    incr ::pwg_leaves
  }
  set branch_inputs {}
  for {set i 0} {$i < [llength $leaf_inputs]} {incr i $::pwg_branch_size} {
    lappend branch_inputs [drive_group "scan_en_branch_${prefix}_$::pwg_branches" $::pwg_branch_buffer \
      [lrange $leaf_inputs $i [expr {$i + $::pwg_branch_size - 1}]] $::pwg_scan_enable]
    incr ::pwg_branches
  }
  return $branch_inputs
}

set ::pwg_leaves 0
set ::pwg_branches 0
set trunks {}
set k 0
foreach chain $chains {
  set pins {}
  foreach name $chain {
    set pin [[$block findInst $name] findITerm SE]
    if {[$pin getNet] eq $scan_enable} {
      lappend pins $pin
    }
  }
  set branch_inputs [build_branches $k $pins]
  if {[llength $branch_inputs]} {
    lappend trunks [drive_group "scan_en_trunk_$k" $trunk_buffer $branch_inputs $scan_enable]
  }
  incr k
}

# The clock gates' test enables, in snake order through columns 20 um wide
set gate_pins {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal] && $iterm ni $trunks} {
    lassign [[$iterm getInst] getLocation] x y
    lappend gate_pins [list $iterm $x $y]
  }
}
if {[llength $gate_pins] > 1} {
  build_branches gates [snake $gate_pins [expr {20 * $dbu}]]
}

utl::info FLW 945 "Scan-enable tree: [llength $trunks] trunks, $::pwg_branches branches, $::pwg_leaves leaves;\
  [llength [$scan_enable getITerms]] loads left on the root."
