# -----------------------------------------------------------------------------
# compare.tcl  Liberty view arcs against the block's own timing
# -----------------------------------------------------------------------------
# sta session: one instance of the view, zero external delays and the func
# SDC's output load of 5 fF, so that each path is the view's arc alone.
source [file dirname [info script]]/session.tcl
set corner $::env(VIEW_CORNER)

read_liberty $::env(VIEWS)/lib/sge_$corner.lib
read_verilog $::env(VIEWS)/reports/wrapper.v
link_design sge_wrapper

create_clock -name clk      -period 1176  [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
# With ideal clocks OpenSTA takes the block's own clock tree (the clock pins'
# clock tree path arcs) out of every clock-to-output arc.
set_propagated_clock [all_clocks]
set_load 5 [all_outputs]

set block [open $::env(VIEWS)/reports/arcs_block_$corner.txt]
set rows [split [string trim [read $block]] "\n"]
close $block

set report [open $::env(VIEWS)/reports/arcs_$corner.txt w]
puts $report [format "%-6s %-12s %-18s %10s %10s %10s %8s" corner arc port liberty block no_derate diff]
foreach row $rows {
  lassign $row name kind clock port derated plain
  if { $kind eq "output" } {
    set_output_delay 0 -clock $clock [get_ports $port]
    set path_end [lindex [find_timing_paths -to [get_ports $port] -path_delay max] 0]
  } else {
    set_input_delay 0 -clock $clock [get_ports $port]
    set path_end [lindex [find_timing_paths -from [get_ports $port] -path_delay [expr { $kind eq "hold" ? "min" : "max" }]] 0]
  }
  if { $path_end eq "" } {
    error "compare: the $corner view has no $kind arc at $port"
  }
  set liberty [arc_value $kind $path_end]
  set difference [expr { $liberty - $plain }]
  if { abs($difference) < 0.05 } {
    set difference 0.0
  }
  puts $report [format "%-6s %-12s %-18s %10.1f %10.1f %10.1f %8.1f" $corner $name $port $liberty $derated $plain $difference]
}
close $report
