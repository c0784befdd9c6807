# ----------------------------------------------------------------------------
# eco_extract.tcl  Extraction of a routed ECO database, in a session of its own
# ----------------------------------------------------------------------------
# Reads KATUN_ECO_DB from the results folder and writes the SPEF named by
# KATUN_ECO_SPEF. The database is not written again: extraction in a
# session changes what that session would write (see eco_procs.tcl).

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(KATUN_ECO_DB) 6_final.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(KATUN_ECO_SPEF)
puts "KATUN eco extracted $::env(KATUN_ECO_DB) to $::env(KATUN_ECO_SPEF)"
