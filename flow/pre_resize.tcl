# -----------------------------------------------------------------------------
# pre_resize.tcl  Scan controls released for electrical repair
# -----------------------------------------------------------------------------
# Case analysis holds scan_en and test_mode constant, which hides their nets
# (one load on every scan flop or clock gate) from repair_design. They are
# released for this stage only; the next stage reads the full constraints.
unset_case_analysis [get_ports {scan_en test_mode}]
