# -----------------------------------------------------------------------------
# post_floorplan.tcl  Scan swap and constraint check after the floorplan
# -----------------------------------------------------------------------------
source $::env(SGE_FLOW)/check_constraints.tcl
source $::env(SGE_FLOW)/scan_swap.tcl

# Tie cells were put beside loads that had no location yet (macro pins at the
# origin), so they go back to the placer with every other standard cell.
foreach instance [[ord::get_db_block] getInsts] {
  if { ![[$instance getMaster] isBlock] && [$instance getPlacementStatus] eq "PLACED" } {
    $instance setPlacementStatus NONE
  }
}

# OpenSTA keeps stale constants on tie nets whose load was recreated by the
# swap, so the constraints are read again before the check.
read_sdc $::env(SGE_SDC)
check_constrained "floorplan and scan swap"
