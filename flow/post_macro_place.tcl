# -----------------------------------------------------------------------------
# post_macro_place.tcl  Density guides and the macro legality check
# -----------------------------------------------------------------------------
source $::env(SGE_FLOW)/place_guides.tcl
source $::env(SGE_FLOW)/check_macros.tcl
