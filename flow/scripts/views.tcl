# Hand-off views of the routed block at one corner
#
# Each corner runs in a session of its own, because with several corners
# loaded the fast view takes the slow corner's clock-to-output delays.

set corner $::env(PWG_CORNER)
set out $::env(PWG_VIEWS)

foreach lib $::env(PWG_LIBS) {
  read_liberty $lib
}
read_db $::env(PWG_DATABASE)

# Constraints with the built tree and no driving cell on the inputs
set ::clock_tree_built 1
set ::pwg_timing_view 1
source $::env(PWG_CONSTRAINTS)/pwg_func.sdc

# Parasitics from the kit's extraction rules, which are the same at every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PWG_RCX_RULES)
write_spef $out/pwg_$corner.spef
read_spef $out/pwg_$corner.spef

# Timing model, with the clock source latency left to the top
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name pwg_$corner -cell_name pwg $out/pwg_$corner.lib
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Abstract once, with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/pwg.lef
}
