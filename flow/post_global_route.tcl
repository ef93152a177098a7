# -----------------------------------------------------------------------------
# post_global_route.tcl  Timing and congestion read at global route
# -----------------------------------------------------------------------------
# Detailed routing starts only from a global route without overflow.
sta::redirect_string_begin
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
set said [sta::redirect_string_end]
puts $said

set congestion [open $::global_route_congestion_report]
set markers [regexp -all {<item>|violation} [read $congestion]]
close $congestion
utl::info FLW 940 "global route congestion markers: $markers"
