# Parasitics of the routed database for the timing ECO, in a session of its
# own: extract_parasitics drops the router's patches from the database in
# memory, so the ECO session must not extract before it writes.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_round.tcl]
load_design [eco_start] 5_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [eco_spef]
