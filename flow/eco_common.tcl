# -----------------------------------------------------------------------------
# eco_common.tcl  Procedures of the timing ECO
# -----------------------------------------------------------------------------
# Sourced by flow/eco.tcl and flow/eco_vt.tcl.

# The database SGE_ECO_FROM with the flow's SDC, in a session whose clock
# tree is built
proc load_routed { } {
  load_design $::env(SGE_ECO_FROM).odb $::env(SGE_ECO_FROM).sdc
  set ::clock_tree_built 1
  read_sdc $::env(SGE_SDC)
}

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

# Text that a report command prints; an error in it stops the ECO
proc report_text { command } {
  sta::redirect_string_begin
  set code [catch { {*}$command } message]
  set text [sta::redirect_string_end]
  if { $code } {
    error "eco: $command failed: $message"
  }
  return $text
}

# Endpoint pins whose worst hold slack over the loaded corners is under 0.
# MARGIN (ps) bounds the report, but a met endpoint's line ends in "(MET)"
# after its slack and is not taken, so only the violated lines are listed,
# whatever the margin: on the swapped block of run handoff, 29 endpoints for
# a margin of 5 ps, against 1,479 whose slack was under 5 ps. The routing
# ECO's plan and the swaps therefore aim at 0, and the second round of the
# ECO (flow/eco_hold.tcl) reads its endpoints under ECO_HOLD_MARGIN_PS as
# timing paths. A change here changes the first round's result, which has
# not been measured with a working margin.
proc hold_endpoints { margin } {
  set text [report_text [list report_checks -path_delay min -slack_max $margin -group_path_count 100000 \
                           -endpoint_path_count 1 -format end]]
  set pins {}
  foreach line [split $text "\n"] {
    if { [llength $line] >= 4 && ([string match "*(VIOLATED)*" $line] || [string is double -strict [lindex $line end]]) } {
      lappend pins [lindex $line 0]
    }
  }
  return [lsort -unique $pins]
}

# Pins that a report lists as VIOLATED, the first word of each such line
proc violating_pins { command } {
  set pins {}
  foreach line [split [report_text $command] "\n"] {
    if { [string match "*(VIOLATED)*" $line] } {
      lappend pins [lindex $line 0]
    }
  }
  return [lsort -unique $pins]
}

# Register clock pins on a net, and the worst slew at any of its sinks (ps)
proc clock_sink_slew { net } {
  set worst 0.0
  set registers 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      error "eco: no timing pin for $name"
    }
    if { [[$iterm getMTerm] getName] in {CLK clk rclk wclk} } {
      incr registers
    }
    set worst [expr { max($worst, [get_property $pin slew_max]) }]
  }
  return [list $registers $worst]
}

# Each pin over its slew limit at the slow corner, with the driver of its
# net: {driver's database instance, pin name, slew in ps}
proc slew_violations { } {
  set violations {}
  foreach name [violating_pins {report_check_types -max_slew -violators -corner slow}] {
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      if { $inst ne "NULL" && $inst ne "" } {
        lappend violations [list $inst $name [get_property $pin slew_max]]
      }
    }
  }
  return $violations
}
