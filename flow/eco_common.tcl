# -----------------------------------------------------------------------------
# eco_common.tcl  Procedures of the timing ECO
# -----------------------------------------------------------------------------
# Sourced by flow/eco.tcl.

# Parasitics of the routed wires, written once and read for each corner
proc extract_wires { spef } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
  }
}

# Worst and total slack of each corner, and the count of slew and capacitance
# violations, as lines of the ECO report
proc timing_summary { title } {
  set lines [list "== $title"]
  foreach name [sta::scenes] {
    set corner [sta::find_scene $name]
    lappend lines [format "%-6s setup WNS %9.2f ps  TNS %12.2f ps  hold WNS %9.2f ps  TNS %12.2f ps" $name \
                     [expr { [sta::worst_slack_scene $corner max] * 1e12 }] \
                     [expr { [sta::total_negative_slack_scene_cmd $corner max] * 1e12 }] \
                     [expr { [sta::worst_slack_scene $corner min] * 1e12 }] \
                     [expr { [sta::total_negative_slack_scene_cmd $corner min] * 1e12 }]]
  }
  lappend lines "max slew violations [sta::max_slew_violation_count]  max capacitance violations [sta::max_capacitance_violation_count]"
  foreach line $lines { puts $line }
  return $lines
}

proc append_report { report lines } {
  set handle [open $report a]
  puts $handle [join $lines "\n"]
  close $handle
}
