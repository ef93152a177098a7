# -----------------------------------------------------------------------------
# eco_common.tcl  Procedures of the timing ECO
# -----------------------------------------------------------------------------
# Sourced by flow/eco.tcl and flow/eco_vt.tcl.

# Parasitics of the routed wires, read for each corner. They come from
# flow/extract.tcl, run in a session of its own: the extractor rewrites the
# wires of the database in memory, and a database saved after it fails the
# sign-off's routing, drc and lvs checks.
proc read_wires { spef } {
  if { ![file exists $spef] } {
    error "eco: no parasitics in $spef"
  }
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
