# -----------------------------------------------------------------------------
# placed_timing.tcl  Worst placed setup endpoints by group at SS
# -----------------------------------------------------------------------------
# Run as: PLACED_ODB=... PLACED_SDC=... openroad -exit -no_init scripts/placed_timing.tcl
set P $::env(FLOW_HOME)/platforms/asap7

# Slow corner views
foreach vt {L R SL} {
  foreach f [glob $P/lib/NLDM/asap7sc7p5t_*_${vt}VT_SS_nldm_*.lib*] { read_liberty $f }
}
read_liberty $P/lib/NLDM/fakeram_256x64.lib
read_liberty $P/lib/NLDM/fakeregfile_64x64.lib
read_db  $::env(PLACED_ODB)
read_sdc $::env(PLACED_SDC)
source $P/setRC.tcl
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# Registers by name, escapes removed
proc registers_matching { patterns } {
  set found {}
  foreach register [all_registers -cells] {
    set name [string map {\\ {}} [get_full_name $register]]
    foreach pattern $patterns {
      if { [string match $pattern $name] } { lappend found $register ; break }
    }
  }
  return $found
}
set lanes    [registers_matching {{gen_lane\[*\].u_lane/*}}]
set address  [registers_matching {{u_opbuf_*/gen_bank\[*\].bank_address*}}]
set capture  [registers_matching {{u_opbuf_*/gen_bank\[*\].slice_capture*}}]
set gather   [registers_matching {{u_opbuf_*/read_data_0*} {u_opbuf_*/read_data_1*}}]
set window   [registers_matching {{u_intersect/*}}]
set macros   [get_cells -filter "ref_name == fakeram_256x64" *]

# Groups
puts "counts lanes [llength $lanes] address [llength $address] capture [llength $capture] gather [llength $gather] intersect [llength $window]"
foreach {label from to} [list lane $lanes $lanes address_to_macro $address $macros macro_to_capture $macros $capture capture_to_gather $capture $gather intersect $window $window] {
  puts "==== $label"
  report_checks -path_delay max -from $from -to $to -digits 1 -format end
}
puts "==== inputs"
report_checks -path_delay max -from [all_inputs] -digits 1 -format end
puts "==== outputs"
report_checks -path_delay max -to [all_outputs] -digits 1 -format end
