# -----------------------------------------------------------------------------
# extract.tcl  Parasitics of the routed block, for the timing ECO
# -----------------------------------------------------------------------------
# Extracts the wires of the routed database SGE_ECO_FROM (5_route, or the
# routing ECO's result) and writes SGE_ECO_FROM.spef, which the ECO scripts
# read for each corner. The extractor rewrites every routed wire of
# the database that it reads: in run closure, 76,827 of 122,944 nets came out
# shorter (798,627,945 to 797,306,105 database units in all), and a database
# saved after an extraction failed the sign-off's routing, drc and lvs checks.
# This session therefore saves no database; the ECO reads the routed
# database in a session of its own.
source $::env(SCRIPTS_DIR)/load.tcl
set from $::env(SGE_ECO_FROM)
load_design $from.odb $from.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$from.spef
