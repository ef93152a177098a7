# -----------------------------------------------------------------------------
# pre_resize.tcl  Scan stitching, then scan controls free for repair
# -----------------------------------------------------------------------------
source $::env(SGE_FLOW)/scan_stitch.tcl

# The resizer's timing graph was built before the stitch.
read_sdc $::env(SGE_SDC)
