# -----------------------------------------------------------------------------
# extract.tcl  Parasitics of the final database at one corner
# -----------------------------------------------------------------------------
source [file dirname [info script]]/session.tcl
set corner $::env(VIEW_CORNER)

read_db $::env(VIEW_ODB)

# Extraction as in the flow's final stage. ASAP7 has one set of rules, which
# serves every corner.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::kit_files(RCX_RULES)
write_spef $::env(VIEWS)/spef/sge_$corner.spef
