# -----------------------------------------------------------------------------
# post_synth.tcl  Constraint checks on the synthesized netlist
# -----------------------------------------------------------------------------
source $::env(SGE_FLOW)/check_constraints.tcl

check_sdc_names $::env(SGE_SDC)
check_constrained synthesis
