# -----------------------------------------------------------------------------
# lane_sta.tcl  Stage timing of the lane netlist, slow corner
# -----------------------------------------------------------------------------

set lib_dir $::env(LANE_LIB_DIR)
set out_dir $::env(LANE_SYNTH_DIR)
set vt      $::env(LANE_VT)

# Timing groups from output ports in the kit's libraries
suppress_msg 1212

foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}VT_SS_nldm_*.lib]] {
  read_liberty $lib
}
read_verilog $out_dir/sge_lane.v
link_design sge_lane

# Clock and ports
# Ports get zero external delay, so the figures show the lane's own logic only.
create_clock -name clk -period 1176 [get_ports clk]
set_input_delay  0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]

# Whole lane
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew}

# Stages by their end registers
set stages {
  input    {input_*}
  multiply {multiply.* multiply_*}
  product  {product*}
  align    {add.* align_*}
  round    {accumulator* augend* result_*}
}
set summary {}
foreach {stage cells} $stages {
  set endpoints [get_pins -of_objects [get_cells $cells] -filter "direction == input"]
  puts "==== stage $stage"
  report_checks -path_delay max -to $endpoints -fields {fanout}
  set path [lindex [find_timing_paths -to $endpoints -path_delay max] 0]
  lappend summary [list $stage [$path data_arrival_time] [$path slack] [get_full_name [$path pin]]]
}

puts "==== stage output"
report_checks -path_delay max -to [get_ports result_*]
set path [lindex [find_timing_paths -to [get_ports result_*] -path_delay max] 0]
lappend summary [list output [$path data_arrival_time] [$path slack] [get_full_name [$path pin]]]

# Stage summary
puts "==== summary ${vt}VT SS, arrival includes clock to output"
puts [format "%-9s %8s %8s  %s" stage arrival slack endpoint]
foreach row $summary {
  lassign $row stage arrival slack endpoint
  puts [format "%-9s %8s %8s  %s" $stage [sta::format_time $arrival 1] [sta::format_time $slack 1] $endpoint]
}
