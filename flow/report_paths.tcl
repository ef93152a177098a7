# -----------------------------------------------------------------------------
# report_paths.tcl  Worst paths by group at the slow corner
# -----------------------------------------------------------------------------
# make report-paths runs this through the flow's run target, which sets the
# results folder and the corner lists, on the placed database with estimated
# wires; make report-routed-paths (SGE_PATHS_ROUTED=1) on the final database
# with its extracted wires, read for each corner.
source $::env(SCRIPTS_DIR)/load.tcl
if { [info exists ::env(SGE_PATHS_ROUTED)] && $::env(SGE_PATHS_ROUTED) } {
  load_design 6_final.odb 6_final.sdc
  foreach corner [sta::scenes] {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
} else {
  load_design 3_place.odb 3_place.sdc
  estimate_parasitics -placement
}

# Registers whose name matches one of the patterns, escapes removed
proc registers_matching { patterns } {
  set found {}
  foreach register [all_registers -cells] {
    set name [string map {\\ {}} [get_full_name $register]]
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        lappend found $register
        break
      }
    }
  }
  if { [llength $found] == 0 } {
    utl::error FLW 970 "no register matches $patterns"
  }
  return $found
}

# The gather registers take the name of the read data port they drive.
set lanes    [registers_matching {{gen_lane\[*\].u_lane/*}}]
set address  [registers_matching {{u_opbuf_*/gen_bank\[*\].bank_address*}}]
set capture  [registers_matching {{u_opbuf_*/gen_bank\[*\].slice_capture*}}]
set gather   [registers_matching {{u_opbuf_*/read_data_0*} {u_opbuf_*/read_data_1*}}]
set macros   [get_cells -filter "ref_name == fakeram_256x64" *]

puts "\n==== worst path"
report_checks -path_delay max -corner slow -digits 1

puts "\n==== lane, register to register"
report_checks -path_delay max -corner slow -digits 1 -from $lanes -to $lanes

puts "\n==== operand read: bank address register to macro"
report_checks -path_delay max -corner slow -digits 1 -from $address -to $macros

puts "\n==== operand read: macro to slice capture register"
report_checks -path_delay max -corner slow -digits 1 -from $macros -to $capture

puts "\n==== operand read: slice capture register to gather register"
report_checks -path_delay max -corner slow -digits 1 -from $capture -to $gather

puts "\n==== inputs"
report_checks -path_delay max -corner slow -digits 1 -from [all_inputs]

puts "\n==== outputs"
report_checks -path_delay max -corner slow -digits 1 -to [all_outputs]

puts "\n==== endpoints by slack"
report_checks -path_delay max -corner slow -digits 1 -group_path_count 40 -format end

puts "\n==== hold at the fast corner: lane, register to register"
report_checks -path_delay min -corner fast -digits 1 -from $lanes -to $lanes

puts "\n==== hold at the fast corner: operand read"
report_checks -path_delay min -corner fast -digits 1 -from $address -to $macros
report_checks -path_delay min -corner fast -digits 1 -from $macros -to $capture
report_checks -path_delay min -corner fast -digits 1 -from $capture -to $gather

puts "\n==== summary"
report_worst_slack -max
report_tns
