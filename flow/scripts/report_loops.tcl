# Accumulate loop of every MAC lane and insertion delay of clk, at SS

source [file join [file dirname [info script]] slow_session.tcl]

set report [open $::env(PWG_REPORT) w]
set failures 0
proc say {line} {
  puts $line
  puts $::report $line
}
proc fail {message} {
  say "FAIL $message"
  incr ::failures
}

say "Accumulate loops and clk insertion delay, functional mode at SS"
say "  database $::env(PWG_DATABASE)"
say "  parasitics $parasitics"
say "  clocks $clocks"
say ""

# Lane count, as the RTL sets it
set top [open [file join [file dirname [info script]] ../../rtl/pwg.sv]]
if {![regexp {parameter\s+int\s+LANES\s*=\s*(\d+)} [read $top] -> lanes]} {
  fail "no LANES parameter in rtl/pwg.sv"
  set lanes 0
}
close $top

# Accumulator registers of each lane
# A lane's loop runs from its acc registers back into them, through the row
# start select, the 3:2 level and the 44-bit adder.
set accumulators {}
foreach cell [all_registers -cells -clock clk] {
  if {[regexp {^gen_lane\[(\d+)\]\.u_lane/acc\[\d+\]} [get_full_name $cell] -> lane]} {
    dict lappend accumulators $lane $cell
  }
}

say "Worst accumulate-loop setup slack"
for {set lane 0} {$lane < $lanes} {incr lane} {
  set name "gen_lane\[$lane\].u_lane"
  if {![dict exists $accumulators $lane]} {
    fail "$name: no acc register on clk found"
    continue
  }
  set registers [dict get $accumulators $lane]
  # Paths end at D, so that the scan chain between two acc flops is never taken for the loop.
  set inputs [get_pins -of_objects $registers -filter "lib_pin_name==D"]
  set worst ""
  if {[llength $inputs]} {
    foreach path [find_timing_paths -from $registers -to $inputs -path_delay max -group_path_count 1] {
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
  }
  if {$worst eq ""} {
    fail "$name: no path from its [llength $registers] acc registers back into them"
    continue
  }
  say [format "  %s  %.1f ps  from %s  to %s" $name [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}
foreach lane [lsort -integer [dict keys $accumulators]] {
  if {$lane >= $lanes} {
    fail "gen_lane\[$lane\].u_lane has accumulators, but the RTL sets $lanes lanes"
  }
}
say ""

say "Insertion delay of clk from the clk pin, latest rising arrival at the sink"
say [format "  the outside driver adds %.1f ps before the pin" $port_delay]
say "  sinks [llength $insertion]"
if {![llength $insertion]} {
  fail "no flop or SRAM clock pin on clk"
} elseif {!$tree_built} {
  fail "no clock tree in the database, so the clocks are ideal and the insertion delay is not measured"
} else {
  lassign [lindex $insertion 0] earliest earliest_pin
  lassign [lindex $insertion end] latest latest_pin
  say [format "  min %.1f ps at %s" $earliest $earliest_pin]
  say [format "  max %.1f ps at %s" $latest $latest_pin]
  if {$latest > 350.0} {
    fail [format "insertion delay %.1f ps at %s is above 350 ps" $latest $latest_pin]
  }
}
foreach pin $unreached_srams {
  fail "SRAM clock pin $pin is not reached by clk"
}
say ""

if {$failures} {
  say "LOOPS FAIL"
  close $report
  exit 1
}
say "LOOPS PASS"
close $report
