# -----------------------------------------------------------------------------
# post_global_route.tcl  Timing read at global route
# -----------------------------------------------------------------------------
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
