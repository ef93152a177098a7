# -----------------------------------------------------------------------------
# check_timing_setup.tcl  Constraint check after global placement
# -----------------------------------------------------------------------------
source $::env(SGE_FLOW)/check_constraints.tcl

check_constrained "global placement"
