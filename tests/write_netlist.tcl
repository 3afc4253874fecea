# Gate-level netlist of a pwg database for the scan and reset simulations
read_db $::env(PWG_DATABASE)

# Taps, fill and decaps have no function and no simulation model
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(PWG_NETLIST)
