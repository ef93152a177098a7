# -----------------------------------------------------------------------------
# session.tcl  Kit files and arc figures for view sessions
# -----------------------------------------------------------------------------
# The Makefile writes the flow's Liberty and extraction lists to kit.txt,
# one "NAME: files" line each, so that the views read what the flow read.
set kit [open $::env(VIEWS)/kit.txt]
while { [gets $kit line] >= 0 } {
  if { [regexp {^(\w+): (.*)$} $line -> name value] } {
    set ::kit_files($name) $value
  }
}
close $kit

# The platform's message filter for its Liberty, as in the flow; the sta
# binary has no suppress_message.
if { [info commands suppress_message] ne "" } {
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
}

# Flow name of each view corner
array set ::flow_corner {SS WC TT TC FF BC}

proc read_corner_liberty { corner { scene "" } } {
  set files [concat $::kit_files($::flow_corner($corner)_NLDM_LIB_FILES) $::kit_files(ADDITIONAL_LIBS)]
  foreach file $files {
    if { $scene eq "" } {
      read_liberty $file
    } else {
      read_liberty -corner $scene $file
    }
  }
}

# Port arc of the worst path, in ps, the way write_timing_model counts it:
# setup is data delay less capture clock delay plus the setup time, hold is
# capture clock delay less data delay plus the hold time, and an output is
# its arrival after the launching edge.
proc arc_value { kind path_end } {
  set points [get_property $path_end points]
  set start  [get_property [lindex $points 0] arrival]
  set end    [sta::time_sta_ui [$path_end data_arrival_time]]
  set clock  [sta::time_sta_ui [$path_end target_clk_delay]]
  set margin [sta::time_sta_ui [$path_end margin]]
  switch $kind {
    setup   { return [expr { $end - $start - $clock + $margin }] }
    hold    { return [expr { $clock - ($end - $start) + $margin }] }
    output  { return $end }
  }
  error "arc_value: unknown kind $kind"
}
