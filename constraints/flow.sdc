# -----------------------------------------------------------------------------
# flow.sdc  Implementation constraints with scan controls free
# -----------------------------------------------------------------------------
source $::env(SGE_CONSTRAINTS)/func.sdc

# The flow times both modes at once. Releasing scan_en and test_mode gives the
# shift paths (scan flop output to the next scan input) hold repair, and the
# functional paths keep their full budget at the core period.
unset_case_analysis [get_ports {scan_en test_mode}]

# Scan controls change only between test phases, and take a full core period
# from the core clock so that their buffer trees stay bounded.
set_input_delay {*}$core_reference 0 [get_ports {scan_en test_mode}]
