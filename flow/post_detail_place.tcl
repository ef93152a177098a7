# -----------------------------------------------------------------------------
# post_detail_place.tcl  Setup repair and checks after detailed placement
# -----------------------------------------------------------------------------
source $::env(SGE_FLOW)/check_constraints.tcl

# Setup only: hold is repaired once the clock tree is built.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
utl::info FLW 950 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement

check_constrained "detailed placement"
report_tns
report_wns
report_worst_slack -max
