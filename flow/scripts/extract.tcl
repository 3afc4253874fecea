# Parasitics of a routed database, in a session of its own
#
# extract_parasitics drops the router's patches from the database that it
# reads, so a session that goes on to write the database must not run it.

read_db $::env(PWG_DATABASE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PWG_RCX_RULES)
write_spef $::env(PWG_SPEF)
