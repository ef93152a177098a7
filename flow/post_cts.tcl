# -----------------------------------------------------------------------------
# post_cts.tcl  Constraints again on the built tree, then repair
# -----------------------------------------------------------------------------
# Port budgets count from the mean clock arrival, which exists only once the
# tree is built, so the SDC is read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(SGE_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
