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

# The clk-to-ring_clk bound of the functional constraints ignores clock latency,
# so with scan_en referenced to clk it left the scan_en tree 116.5 ps short at
# the ring_clk scan flops (run trial-route). In the flow, the scan controls get
# one core period from the port to any register, latency counted; sign-off holds
# them constant in func and times them at the shift clock in shift.
set_max_delay $core_period -from [get_ports {scan_en test_mode}]

# Each scan input reaches its first register through one buffer, and the flow
# and the sign-off each pick the reference register at the mean clock arrival
# in a session of their own. In run closure the flow read the hold of
# scan_in[1] at +3.4 ps at the fast corner and the sign-off at -7.2 ps at FF,
# with its reference 10.6 ps earlier. The flow therefore lets the scan inputs
# change 20 ps before the reference edge, so that its hold repair leaves that
# margin; the sign-off keeps the func budget of 0.
set_input_delay {*}$core_reference -min -20 [get_ports $core_chains]
set_input_delay {*}$ring_reference -min -20 [get_ports {scan_in[15]}]
