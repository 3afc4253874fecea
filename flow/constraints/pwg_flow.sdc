# pwg constraints for the flow: functional mode with scan_en switching
set ::pwg_scan_en_free 1
source $::env(PWG_CONSTRAINTS)/pwg_func.sdc

# Scan enable after the tree
# scan_en is left free so that shift paths get hold repair, but it changes only
# in shift, which the shift mode times at 100 MHz, and sign-off holds it at 0
# in the functional mode. Its setup at the core clock is therefore not repaired
# once the port budgets follow the tree and put it behind every clock gate.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_false_path -setup -from [get_ports scan_en]
}
