# Clock tree preparation

# Clock wires are estimated on M5, where the tree is routed, not with the platform's mean
set_wire_rc -clock -layer M5

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers around them. Their clock pins leave the clock
# net here and join a leaf of the register tree after the tree is built.
set ::pwg_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "SRAM [$inst getName] has no clock net"
  }
  lappend ::pwg_sram_clocks [list [$inst getName] [$net getName]]
  $iterm disconnect
}
puts "Disconnected [llength $::pwg_sram_clocks] SRAM clock pins before the tree"
