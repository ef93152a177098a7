# -----------------------------------------------------------------------------
# post_cts.tcl  Macro clocks, constraints on the built tree, then repair
# -----------------------------------------------------------------------------
source $::env(SGE_FLOW)/macro_clocks.tcl

# Port budgets count from the mean clock arrival, which exists only once the
# tree is built, so the SDC is read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(SGE_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew
report_clock_latency

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
